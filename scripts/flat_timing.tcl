# Flat timing of blackthorn at one corner, every tile as its routed netlist
source flow/asap7.tcl

set corner $::env(FLAT_CORNER)
set routed [expr {$::env(FLAT_MODE) eq "routed"}]
set report $::env(FLAT_REPORT)
set tile_count 16

foreach lib [asap7_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier blackthorn

# parasitics of the top, then each tile's under its instance
read_spef $::env(FLAT_TOP_SPEF)
for {set tile 0} {$tile < $tile_count} {incr tile} {
  read_spef -path u_tile_$tile $::env(FLAT_TILE_SPEF)
}

# Behind the top's tree the port budgets count from the mean arrival at every
# register, the tiles' included. A top placed without its tree, whose clock
# ports still drive every register, keeps its clocks ideal, and the tiles'
# own trees go unseen with them.
set port_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
set clock_tree_built [expr {$routed || [llength $port_loads] < 64}]
read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/blackthorn_func.sdc"}]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_line {label path} {
  if {$path eq ""} {
    return "$label none"
  }
  format "%s %.1f %s %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set summary [open $report.txt w]
set paths $report.paths.txt
file delete $paths
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "corner $corner"
puts $summary "clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $summary "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
report_checks -path_delay max -group_path_count 3 -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths

# paths into the tiles from the shadow, swap, valid and reset copies
set tile_pins {
  coefficient {coef_ffe* coef_mix* coef_slice*}
  swap swap
  valid smp_valid
  reset core_rst_n
}
foreach {class patterns} $tile_pins {
  set pins [get_pins [lmap pattern $patterns { string cat u_tile_*/ $pattern }]]
  foreach {side check} {max setup min hold} {
    set path [worst_path -through $pins -path_delay $side]
    puts $summary [path_line "pins $class $check" $path]
    report_checks -through $pins -path_delay $side -digits 1 >> $paths
  }
}

# worst setup slack at the registers of each pipeline stage; the stage is the
# start of the register's own name, after its hierarchy and indices
set stages {adc ffe_a ffe_b mix slice}
set worst [dict create]
set count [dict create]
foreach register [all_registers -edge_triggered] {
  set name [regsub -all {\[[^\]]*\]} [regsub {\$.*$} [get_full_name $register] {}] {}]
  set leaf [lindex [split $name /.] end]
  if {![regexp {^(adc|ffe_a|ffe_b|mix|slice)(_|$)} $leaf -> stage]} continue
  set pin [get_pins -of_objects $register -filter "name == D"]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  dict incr count $stage
  if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $slack $pin]
  }
}
foreach stage $stages {
  if {![dict exists $worst $stage]} {
    puts $summary "stage $stage none"
    continue
  }
  lassign [dict get $worst $stage] slack pin
  puts $summary [format "stage %s %.1f %d %s" $stage $slack [dict get $count $stage] [get_full_name $pin]]
  report_checks -to $pin -path_delay max -digits 1 >> $paths
}

# decisions from the tiles' slice registers to the output pins
set outputs [get_ports {fec_data[*] fec_valid}]
puts $summary [path_line "ports fec setup" [worst_path -to $outputs -path_delay max]]
report_checks -to $outputs -path_delay max -digits 1 >> $paths
close $summary
puts "flat: $corner timing written to $report.txt"
