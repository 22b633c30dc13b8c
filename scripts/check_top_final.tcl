# Routed blackthorn: keep-out, routing layers, supply layers, router markers
# and threshold mix
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

set stage $::env(TOP_STAGE)
read_kit
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures {}

proc judge {name pass detail} {
  puts [format "check: %-18s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    lappend ::failures $name
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set keepout [list $die_x0 [expr {$die_y1 - $keepout_size}] [expr {$die_x0 + $keepout_size}] $die_y1]

# no cell in the keep-out
set cells_in {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend cells_in [$inst getName]
  }
}
judge keepout_cells [expr {![llength $cells_in]}] \
  [expr {[llength $cells_in] ? "[llength $cells_in] cells, such as [lrange $cells_in 0 3]" : "no cell in [join $keepout { }] um"}]

# no wire, via or supply shape in the keep-out; signal wires on M1 to M7,
# supply straps reaching M9
set signal_top [lindex [split $signal_layers -] end]
set top_number [string range $signal_top 1 end]
# The highest metal layer that a routed shape touches, and its box in um;
# a via counts by its top layer.
proc routed_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [[$via getTopLayer] getName] : [[[$shape getVia] getTopLayer] getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [to_um [$shape xMin]] [to_um [$shape yMin]] [to_um [$shape xMax]] [to_um [$shape yMax]]]
  }
  return $shapes
}

set wires_in {}
set high_signals {}
set supply_layers {}
set wire_count 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_count
    foreach shape [routed_shapes $wire] {
      set layer [lindex $shape 0]
      if {[overlaps [lrange $shape 1 4] $keepout]} {
        lappend wires_in "$name/$layer"
      }
      if {![regexp {^M(\d+)$} $layer -> number] || $number > $top_number} {
        lappend high_signals "$name/$layer"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via ne "NULL" ? [[$via getTopLayer] getName] : [[[$box getBlockVia] getTopLayer] getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[overlaps [box_um $box] $keepout]} {
        lappend wires_in "$name/$layer"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {![regexp {^M(\d+)$} $layer -> number] || $number > $top_number} {
        lappend high_signals "$name/$layer"
      }
    }
  }
}
set wires_in [lsort -unique $wires_in]
set high_signals [lsort -unique $high_signals]
judge keepout_wires [expr {![llength $wires_in]}] \
  [expr {[llength $wires_in] ? "[llength $wires_in] nets, such as [lrange $wires_in 0 3]" : "no wire or via of $wire_count routed nets or the grid"}]
judge signal_layers [expr {$wire_count > 0 && ![llength $high_signals]}] \
  [expr {[llength $high_signals] ? "[llength $high_signals] signal shapes above $signal_top, such as [lrange $high_signals 0 3]" : "$wire_count routed nets, none above $signal_top"}]
judge supply_layers [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "supply shapes on [lsort -dictionary [dict keys $supply_layers]]"

# the router's own checker, as the final stage left it
set markers [report_file $stage.drc.rpt]
set count -1
if {[file exists $markers]} {
  set channel [open $markers]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {!$count && [file size $markers] > 0} {
    set count [file size $markers]
  }
}
judge router_markers [expr {$count == 0}] \
  [expr {$count < 0 ? "no report $markers" : "$count markers in [file tail $markers]"}]

# the threshold mix, taps and fill aside
set slvt [report_cells ${stage}_check]
judge slvt_share [expr {$slvt <= 35.0}] [format "SLVT %.1f%% of the cells, at most 35%%" $slvt]

if {[llength $failures]} {
  error "check: failed [join $failures {, }]"
}
puts "check: the routed top keeps its keep-out, layers and markers"
