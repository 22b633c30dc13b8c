# Floorplan checks of a blackthorn stage
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl

load_stage $::env(TOP_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

set site [core_site]
set row_height [to_um [$site getHeight]]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# outline: the aspect within one row
judge outline [expr {abs($die_width - $aspect_ratio * $die_height) <= $row_height}] \
  [format "%.3f x %.3f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# tiles: R0, fixed, in the snake order of the site plan
set boxes {}
set wrong {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set inst [tile_instance $tile]
  dict set boxes $tile [box_um [$inst getBBox]]
  if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
    lappend wrong [$inst getName]
  }
}
set column_x {}
set row_y {}
set row_index 0
foreach plan_row $site_plan {
  set column 0
  foreach name $plan_row {
    if {[string is integer -strict $name]} {
      lassign [dict get $boxes $name] x0 y0
      dict lappend column_x $column $x0
      dict lappend row_y $row_index $y0
    }
    incr column
  }
  incr row_index
}
foreach {column xs} $column_x {
  if {[llength [lsort -unique -real $xs]] != 1} {
    lappend wrong "column $column"
  }
}
foreach {row ys} $row_y {
  if {[llength [lsort -unique -real $ys]] != 1} {
    lappend wrong "row $row"
  }
}
set columns [lmap column [lsort -integer [dict keys $column_x]] { lindex [dict get $column_x $column] 0 }]
set rows [lmap row [lsort -integer [dict keys $row_y]] { lindex [dict get $row_y $row] 0 }]
if {$columns ne [lsort -real $columns] || $rows ne [lsort -real $rows]} {
  lappend wrong "site order"
}
judge tile_sites [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "off their sites: [join $wrong {, }]" : "$tile_count tiles R0 and fixed on the site plan"}]

# channels between neighbouring sites and at the die's edges
set tile_box [dict get $boxes 0]
set tile_width [expr {[lindex $tile_box 2] - [lindex $tile_box 0]}]
set tile_height [expr {[lindex $tile_box 3] - [lindex $tile_box 1]}]
set across {}
lappend across [expr {[lindex $columns 0] - $die_x0}]
for {set column 1} {$column < [llength $columns]} {incr column} {
  lappend across [expr {[lindex $columns $column] - [lindex $columns [expr {$column - 1}]] - $tile_width}]
}
lappend across [expr {$die_x1 - [lindex $columns end] - $tile_width}]
set along {}
lappend along [expr {[lindex $rows 0] - $die_y0}]
for {set row 1} {$row < [llength $rows]} {incr row} {
  lappend along [expr {[lindex $rows $row] - [lindex $rows [expr {$row - 1}]] - $tile_height}]
}
lappend along [expr {$die_y1 - [lindex $rows end] - $tile_height}]
set widest [tcl::mathfunc::max {*}$across {*}$along]
set narrowest [tcl::mathfunc::min {*}$across {*}$along]
judge channels [expr {$widest <= $channel_max + 1e-6 && $narrowest > 0}] \
  [format "columns %s, rows %s um (limit %.1f)" [join [lmap w $across { format %.3f $w }] /] \
    [join [lmap w $along { format %.3f $w }] /] $channel_max]

# keep-out: no cell, row, pin or wire of any net, and blockages on every
# routing and cut layer
set keepout [list $die_x0 [expr {$die_y1 - $keepout_size}] [expr {$die_x0 + $keepout_size}] $die_y1]
set found {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend found [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    lappend found [$row getName]
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps [box_um $box] $keepout]} {
        lappend found [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps [box_um $box] $keepout]} {
        lappend found "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bbox [$wire getBBox]
    if {$bbox ne "NULL" && [overlaps [box_um $bbox] $keepout]} {
      lappend found "[$net getName] routed"
    }
  }
}
set guarded {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_um $box] eq $keepout || ([overlaps [box_um $box] $keepout] && [to_um [$box xMin]] <= [lindex $keepout 0] && [to_um [$box yMax]] >= [lindex $keepout 3] && [to_um [$box xMax]] >= [lindex $keepout 2] && [to_um [$box yMin]] <= [lindex $keepout 1])} {
    lappend guarded [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in $guarded} continue
  $layer getName
}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= [lindex $keepout 1] &&
      [lindex $box 2] >= [lindex $keepout 2] && [lindex $box 3] >= [lindex $keepout 3] && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
judge keepout_empty [expr {![llength $found]}] \
  [expr {[llength $found] ? "[llength $found] objects inside, such as [lrange $found 0 4]" : "no cells, rows, pins or wires in [join $keepout { }]"}]
judge keepout_blocked [expr {![llength $open_layers] && $placement_blocked}] \
  [expr {[llength $open_layers] ? "layers without a blockage: [join $open_layers]" : "placement blocked, [llength $guarded] layers obstructed"}]

# pins: each on its edge, samples below the keep-out in order, north first
set edge_of {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set bbox [box_um [$term getBBox]]
  lassign $bbox x0 y0 x1 y1
  set gaps [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set edge ""
  foreach {side gap} $gaps {
    if {$gap <= 1e-6} {
      set edge $side
    }
  }
  dict set edge_of $name [list $edge [expr {($y0 + $y1) / 2}] [expr {($x0 + $x1) / 2}]]
}
set misplaced {}
dict for {name place} $edge_of {
  lassign $place edge y x
  set base [regsub {\[\d+\]$} $name {}]
  switch -glob $base {
    adc_* - core_clk { set wanted west }
    fec_* { set wanted east }
    default { set wanted south }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on '$edge'"
  }
  if {$edge eq "west" && $y > $die_y1 - $keepout_size} {
    lappend misplaced "$name beside the keep-out"
  }
}
judge pin_edges [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lrange $misplaced 0 4]" : "[dict size $edge_of] pins: samples and clock west, decisions east, the rest south"}]

set disorder {}
set previous_low ""
for {set sample 0} {$sample < 32} {incr sample} {
  set ys {}
  for {set component 0} {$component < 3} {incr component} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend ys [lindex [dict get $edge_of adc_data\[[expr {192 * $component + 6 * $sample + $bit}]\]] 1]
    }
  }
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous_low ne "" && $high >= $previous_low} {
    lappend disorder $sample
  }
  set previous_low [tcl::mathfunc::min {*}$ys]
}
judge sample_order [expr {![llength $disorder]}] \
  [expr {[llength $disorder] ? "samples out of order: $disorder" : "samples 0 to 31 from north to south"}]

# taps: at both ends of every row piece, and within reach of every cell
# along both of its wells, each of which it has in common with the row beside it
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set taps_by_row {}
set cells_by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  lassign [$inst getLocation] x y
  if {$master eq $tap_master} {
    dict lappend taps_by_row $y $x
  } elseif {![string match FILLER* [$master getName]]} {
    dict lappend cells_by_row $y [expr {$x + [$master getWidth] / 2}]
  }
}
set missing_ends {}
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend row_pieces $y [list [$box xMin] [$box xMax]]
  set taps [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  if {[$box xMin] ni $taps || [expr {[$box xMax] - $tap_width}] ni $taps} {
    lappend missing_ends [$row getName]
  }
}
judge tap_ends [expr {![llength $missing_ends]}] \
  [expr {[llength $missing_ends] ? "[llength $missing_ends] row pieces without both end taps" : "[llength [$block getRows]] row pieces tapped at both ends"}]

set reach [to_dbu $tap_reach]
set height [$site getHeight]
proc nearest_tap {taps x} {
  set best ""
  foreach tap $taps {
    set gap [expr {abs($tap - $x)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}
set far 0
set checked 0
set worst 0
dict for {y xs} $cells_by_row {
  set own [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  foreach neighbour [list [expr {$y - $height}] [expr {$y + $height}]] {
    set other [expr {[dict exists $taps_by_row $neighbour] ? [dict get $taps_by_row $neighbour] : {}}]
    foreach x $xs {
      set gap [nearest_tap [concat $own $other] $x]
      incr checked
      if {$gap eq "" || $gap > $reach} {
        incr far
      } else {
        set worst [expr {max($worst, $gap)}]
      }
    }
  }
}
judge tap_reach [expr {$far == 0}] \
  [format "%d of %d cell wells beyond %.0f um of a tap, farthest tapped %.2f um" $far $checked $tap_reach [to_um $worst]]

# channel utilization: standard cells and taps over the rows outside the
# tiles, by kind of space: the channels across and along the rows of tiles,
# the control block's site and the free part of the keep-out's site
proc space_of {x y} {
  global columns rows tile_width tile_height site_plan
  set row ""
  foreach index {0 1 2} {
    set y0 [lindex $rows $index]
    if {$y >= $y0 && $y <= $y0 + $tile_height} {
      set row $index
    }
  }
  if {$row eq ""} {
    return along
  }
  foreach column [lsearch -all [lrepeat [llength $columns] x] x] {
    set x0 [lindex $columns $column]
    if {$x >= $x0 && $x <= $x0 + $tile_width} {
      set name [lindex $site_plan $row $column]
      return [expr {$name eq "ctrl" ? "control" : ($name eq "keepout" ? "northwest" : "across")}]
    }
  }
  return across
}

set row_area [dict create across 0.0 along 0.0 control 0.0 northwest 0.0]
set used_area [dict create across 0.0 along 0.0 control 0.0 northwest 0.0]
set site_width [to_um [$site getWidth]]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x [expr {$x0 + $site_width / 2}]} {$x < $x1} {set x [expr {$x + $site_width}]} {
    dict set row_area [space_of $x $y] [expr {[dict get $row_area [space_of $x $y]] + $site_width * ($y1 - $y0)}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  lassign [center $inst] x y
  set space [space_of [to_um $x] [to_um $y]]
  dict set used_area $space [expr {[dict get $used_area $space] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set total_rows [tcl::mathop::+ {*}[dict values $row_area]]
set total_used [tcl::mathop::+ {*}[dict values $used_area]]
set fullest_space 0.0
set detail {}
foreach space {across along control northwest} {
  set area [dict get $row_area $space]
  set share [expr {$area > 0 ? [dict get $used_area $space] / $area : 0.0}]
  set fullest_space [expr {max($fullest_space, $share)}]
  lappend detail [format "%s %.1f%% of %.0f um2" $space [expr {100 * $share}] $area]
}
judge channel_use [expr {$fullest_space <= $channel_utilization_max}] \
  [format "%.1f%% of %.0f um2 of rows (%s, limit %.0f%%)" [expr {100 * $total_used / $total_rows}] $total_rows \
    [join $detail ", "] [expr {100 * $channel_utilization_max}]]

set fullest 0.0
set fullest_name ""
set strip_count 0
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set b [box_um $box]
    set area [expr {$area + ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}]
  }
  set used [cell_area [$region getRegionInsts]]
  if {$area > 0 && $used / $area > $fullest} {
    set fullest [expr {$used / $area}]
    set fullest_name [$region getName]
  }
  incr strip_count
}
judge strip_use [expr {$fullest <= 1.0}] [format "%d strips, fullest %s at %.1f%%" $strip_count $fullest_name [expr {100 * $fullest}]]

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
    puts [format "check: %-18s info  %s, no limit set" reach_$group $detail]
  }
}

if {[llength $failures]} {
  error "check: failed [join $failures {, }]"
}
puts "check: all floorplan checks pass"
