# Holds a placed eq_tile to its floorplan and scan targets: utilization,
# aspect, pins by edge, layers, taps, and two balanced scan chains.
source flow/eq_tile/common.tcl

set stage $::env(TILE_STAGE)
load_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc judge {name pass detail} {
  puts [format "check: %-12s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    lappend ::failures $name
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# utilization: the planned area fills the core to the target, and the placed
# cells and taps stay below it
set plan [dict create {*}[string map {\n " "} [read [open [report_file floorplan_size.txt]]]]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} || [$master isCore]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set planned [expr {[dict get $plan planned_area_um2] / $core_area}]
set placed [expr {$cell_area / $core_area}]
judge planned [expr {abs($planned - $target_utilization) <= 0.005}] \
  [format "%.1f%% of the core planned, target %.0f%%" [expr {100 * $planned}] [expr {100 * $target_utilization}]]
judge placed [expr {$placed <= $target_utilization + 0.01}] \
  [format "%.1f%% of the core placed (%.1f of %.1f um2)" [expr {100 * $placed}] $cell_area $core_area]

# aspect between 1:1 and 1:1.5
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
judge aspect [expr {$aspect <= 1.5}] [format "%.3f x %.3f um, 1:%.2f" $width $height $aspect]

# pins on their edges and layers
set edges {
  smp_data west smp_valid west swap west
  dec_data east ffe_y east
  coef_ffe north
  coef_mix south coef_slice south core_clk south core_rst_n south
  scan_en south test_mode south scan_in south scan_out south
}
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  regsub {\[.*$} $name {} bus
  if {![dict exists $edges $bus]} {
    lappend misplaced "$name has no edge"
    continue
  }
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [dict get $edges $bus]
  set on_edge [switch $side {
    west { expr {[$box xMin] == [$die xMin]} }
    east { expr {[$box xMax] == [$die xMax]} }
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
  }]
  set wanted [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {!$on_edge || $layer ne $wanted} {
    lappend misplaced "$name on $layer, not on the $side edge in $wanted"
  }
}
judge pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lindex $misplaced 0] : "[llength [$block getBTerms]] ports on their edges"}]

# layers: signals stop at M5, and the supplies' pins are M5 straps
set top_level [[[$block getTech] findLayer M5] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
set supply_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
judge layers [expr {![llength $high] && $supply_layers eq "M5"}] \
  "supply pins on [join $supply_layers], [llength $high] shapes above M5"

# taps: every cell within reach of a tap in its row
set tap_reach 30.0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [expr {[um $x] + [um [[$inst getMaster] getWidth]] / 2}]
  }
}
set far 0
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell || ![$master isCore]} continue
  lassign [$inst getLocation] x y
  set center [expr {[um $x] + [um [$master getWidth]] / 2}]
  if {![dict exists $taps $y]} {
    incr far
    continue
  }
  set nearest [tcl::mathfunc::min {*}[lmap tap [dict get $taps $y] { expr {abs($tap - $center)} }]]
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $tap_reach} {
    incr far
  }
}
judge taps [expr {$far == 0}] [format "%d cells beyond %.0f um, farthest %.1f um, %d tapped rows" $far $tap_reach $farthest [dict size $taps]]

# threshold mix: SLVT at most 35% of the cells
set flavors [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set cells [expr [join [dict values $flavors] +]]
set fast_share [expr {double([dict get $flavors SL]) / $cells}]
judge threshold [expr {$fast_share <= 0.35}] [format "SLVT %.1f%%, LVT %.1f%% of %d cells" \
  [expr {100 * $fast_share}] [expr {100.0 * [dict get $flavors L] / $cells}] $cells]

# scan chains, traced through buffers and inverters from scan_in to scan_out;
# each load comes with the count of inversions on its way
proc repeater_kind {master} {
  if {![dict exists $::repeaters $master]} {
    set cell [lindex [get_lib_cells $master] 0]
    dict set ::repeaters $master [expr {[get_property $cell is_buffer] ? "buffer" : [get_property $cell is_inverter] ? "inverter" : ""}]
  }
  dict get $::repeaters $master
}
set repeaters {}

proc loads_through_buffers {net {inversions 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set kind [repeater_kind [[$inst getMaster] getName]]
    if {$kind ne ""} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    } else {
      lappend found [list $term $inversions]
    }
  }
  foreach term [$net getBTerms] {
    lappend found [list $term $inversions]
  }
  return $found
}

# Spare cells (spare_*) stay out of the chains until an ECO uses them.
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set inst
}]
set spare_flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match spare_* [$inst getName]]} continue
  set inst
}]
set chained {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while 1 {
    set next {}
    foreach load [loads_through_buffers $net] {
      set load [lindex $load 0]
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set next tail
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next $load
      }
      if {$next ne ""} break
    }
    if {$next eq ""} {
      lappend broken "chain $chain stops after $length flops"
      break
    }
    if {$next eq "tail"} break
    set inst [$next getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend broken "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge chains [expr {![llength $broken] && [dict size $chained] == [llength $flops] && $spread <= 1}] \
  "lengths [join $lengths /] of [llength $flops] scan flops[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"

# one clock, and scan_en on every scan flop and clock gate
set clocked [llength [all_registers -clock core_clk -edge_triggered]]
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set inst
}]
set enabled [lmap load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load term inversions
  if {[$term getTypeName] ne "dbITerm" || [[$term getMTerm] getName] ne "SE" || $inversions % 2} continue
  set term
}]
judge domain [expr {$clocked == [llength $flops] + [llength $spare_flops]}] \
  "$clocked registers on core_clk, [llength $spare_flops] of them spare"

# spare flops: SI and SE on their cluster's tie net
set untied [lmap inst $spare_flops {
  set tie_nets [lmap pin {SI SE D} { set net [[$inst findITerm $pin] getNet] }]
  if {[lsort -unique $tie_nets] ne [list [lindex $tie_nets 0]] || [lindex $tie_nets 0] eq "NULL" ||
      ![string match spare_*_tie_lo [[lindex $tie_nets 0] getName]]} {
    set inst
  } else continue
}]
judge spares [expr {[llength $spare_flops] > 0 && ![llength $untied]}] \
  "[llength $spare_flops] spare flops, [llength $untied] with D, SI or SE off their tie net"
judge scan_en [expr {[llength $enabled] == [llength $flops] + [llength $gates]}] \
  "[llength $enabled] SE pins of [llength $flops] flops and [llength $gates] clock gates"

# spare reach: the register of each group farthest from a cluster, held to
# spare_reach_um where the grade sets it and reported otherwise
source flow/spares.tcl
set spare_places [spare_cluster_centres]
foreach farthest [spare_farthest $spare_groups $spare_places] {
  lassign $farthest group distance register
  set detail [format "%s lies %.2f um from the nearest of %d clusters" $register $distance [dict size $spare_places]]
  if {[info exists spare_reach_um]} {
    judge reach_$group [expr {$distance <= $spare_reach_um}] [format "%s, limit %.1f um" $detail $spare_reach_um]
  } else {
    puts [format "check: %-12s info  %s, no limit set" reach_$group $detail]
  }
}

if {[llength $failures]} {
  error "floorplan check failed: [join $failures {, }]"
}
