# Threshold mix, utilization and clock tree of one level's layout at SS
source flow/asap7.tcl

set level $::env(METRICS_LEVEL)
set output [open $::env(METRICS_OUT) w]
puts $output "level $level"
puts $output "database [file rootname [file tail $::env(METRICS_DB)]]"

foreach lib [asap7_libs SS] {
  read_liberty $lib
}
if {[info exists ::env(METRICS_TILE_LIB)]} {
  read_liberty $::env(METRICS_TILE_LIB)
}
read_db $::env(METRICS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by threshold flavor; taps count as area, fill and tiles as neither
set flavors [dict create R 0 L 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $filler_cells} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq $tap_cell} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    error "metrics: [$inst getName] is a [$master getName], of no known flavor"
  }
  dict incr flavors $flavor
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
puts $output "cells $cells"
dict for {flavor count} $flavors {
  puts $output [format "vt_%s %d" $flavor $count]
}
puts $output [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavors SL] / $cells}]]

# The tile fills its core. The top's cells stand in the channels, where
# its rows are.
if {$level eq "eq_tile"} {
  set core [$block getCoreArea]
  set room [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
} else {
  set room 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set room [expr {$room + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
}
puts $output [format "utilization_pct %.1f" [expr {100.0 * $area / $room}]]

# clock figures only where the signal nets are routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts $output "routed $routed"
if {!$routed} {
  close $output
  puts "metrics: $level is not routed in [file tail $::env(METRICS_DB)], so its clock tree is not measured"
  exit 0
}

if {[info exists ::env(METRICS_SPEF)]} {
  read_spef $::env(METRICS_SPEF)
} else {
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
}
set clock_tree_built 1
read_sdc $::env(METRICS_SDC)
set_propagated_clock [all_clocks]

# arrival at each register's clock pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend latencies [arrival $pin]
  }
  if {![llength $latencies]} {
    error "metrics: no registers on $name"
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $output [format "%s_registers %d" $name [llength $latencies]]
  puts $output [format "%s_latency_min_ps %.1f" $name $low]
  puts $output [format "%s_latency_mean_ps %.1f" $name [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $output [format "%s_latency_max_ps %.1f" $name $high]
  puts $output [format "%s_skew_ps %.1f" $name [expr {$high - $low}]]
}

# the top's tree ends at the tiles' clock pins too
set tile_pins [get_pins -quiet u_tile_*/core_clk]
if {[llength $tile_pins]} {
  set arrivals [lmap pin $tile_pins { arrival $pin }]
  puts $output [format "tile_pins_latency_min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
  puts $output [format "tile_pins_latency_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
}
close $output
puts "metrics: $level written to $::env(METRICS_OUT)"
