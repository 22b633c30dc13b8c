# CI's floorplan check of the top on the placed tile's abstract
source flow/blackthorn/common.tcl

load_stage $::env(TOP_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

proc judge {name pass detail} {
  puts [format "check: %-16s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    lappend ::failures $name
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc level {layer_name} {
  [$::tech findLayer $layer_name] getRoutingLevel
}

# abstract: written by CI from a placed tile, never the routed tile's views
set source_file [file rootname $tile_lef].source
set source [expr {[file exists $source_file] ? [string trim [read [open $source_file]]] : ""}]
set master [[ord::get_db] findMaster $tile_master]
set placed [string match */3_place.odb $source]
judge abstract $placed [format "%s, %.3f x %.3f um, %s" $tile_lef [to_um [$master getWidth]] [to_um [$master getHeight]] \
  [expr {$placed ? "written from the placed tile $source" : "not written from a placed tile"}]]

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set row_height [to_um [[core_site] getHeight]]
judge outline [expr {abs($die_width - $aspect_ratio * $die_height) <= $row_height}] \
  [format "%.3f x %.3f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# tiles: R0 and fixed, a column and a row of the site plan each
set boxes {}
set wrong {}
set column_x {}
set row_y {}
set row_index 0
foreach plan_row $site_plan {
  set column 0
  foreach name $plan_row {
    if {[string is integer -strict $name]} {
      set inst [tile_instance $name]
      set box [box_um [$inst getBBox]]
      dict set boxes $name $box
      if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
      dict lappend column_x $column [lindex $box 0]
      dict lappend row_y $row_index [lindex $box 1]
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
judge tiles [expr {[dict size $boxes] == $tile_count && ![llength $wrong]}] \
  [expr {[llength $wrong] ? "off their sites or turned: [join [lrange $wrong 0 4] {, }]" : "[dict size $boxes] tiles R0 and fixed on the site plan"}]

# channels at the die's edges and between neighbouring sites
lassign [dict get $boxes 0] x0 y0 x1 y1
set tile_width [expr {$x1 - $x0}]
set tile_height [expr {$y1 - $y0}]
set across [list [expr {[lindex $columns 0] - $die_x0}]]
for {set column 1} {$column < [llength $columns]} {incr column} {
  lappend across [expr {[lindex $columns $column] - [lindex $columns $column-1] - $tile_width}]
}
lappend across [expr {$die_x1 - [lindex $columns end] - $tile_width}]
set along [list [expr {[lindex $rows 0] - $die_y0}]]
for {set row 1} {$row < [llength $rows]} {incr row} {
  lappend along [expr {[lindex $rows $row] - [lindex $rows $row-1] - $tile_height}]
}
lappend along [expr {$die_y1 - [lindex $rows end] - $tile_height}]
set widest [tcl::mathfunc::max {*}$across {*}$along]
set narrowest [tcl::mathfunc::min {*}$across {*}$along]
judge channels [expr {$widest <= $channel_max + 1e-6 && $narrowest > 0}] \
  [format "columns %s, rows %s um (limit %.1f)" [join [lmap w $across { format %.3f $w }] /] \
    [join [lmap w $along { format %.3f $w }] /] $channel_max]

# keep-out: no placed cell, row, pin or wire inside, and blockages over it
# for placement and on every routing and cut layer
set keepout [list $die_x0 [expr {$die_y1 - $keepout_size}] [expr {$die_x0 + $keepout_size}] $die_y1]
set found {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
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
}
proc covers {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  expr {$x0 <= $ax0 + 1e-6 && $y0 <= $ay0 + 1e-6 && $x1 >= $ax1 - 1e-6 && $y1 >= $ay1 - 1e-6}
}
set guarded {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers [box_um $box] $keepout]} {
    lappend guarded [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in $guarded} continue
  $layer getName
}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
judge keepout [expr {![llength $found] && ![llength $open_layers] && $placement_blocked}] \
  [expr {[llength $found] ? "[llength $found] objects inside, such as [lrange $found 0 4]"
    : [llength $open_layers] ? "layers without a blockage: [join $open_layers]"
    : !$placement_blocked ? "no placement blockage over [join $keepout { }]"
    : "empty, placement and [llength $guarded] layers blocked over [join $keepout { }]"}]

# pins: samples and clock west below the keep-out, decisions east, the
# rest south
set misplaced {}
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  lassign [box_um [$term getBBox]] x0 y0 x1 y1
  set edge ""
  foreach {side gap} [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
      south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]] {
    if {$gap <= 1e-6} {
      set edge $side
    }
  }
  switch -glob [regsub {\[\d+\]$} $name {}] {
    adc_* - core_clk { set wanted west }
    fec_* { set wanted east }
    default { set wanted south }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on '$edge'"
  } elseif {$edge eq "west" && $y1 > $die_y1 - $keepout_size} {
    lappend misplaced "$name beside the keep-out"
  }
  incr pin_count
}
judge pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lrange $misplaced 0 4]" : "$pin_count pins: samples and clock west, decisions east, the rest south"}]

# layers: the top's signals on M1 to M7 and only supply straps on M8 and
# M9, which hold the supply pins. The tile's pins and obstructions stay on
# M1 to M5.
set wrong {}
set signal_top [level M7]
foreach range [list $signal_layers $route_layers] {
  set highest [lindex [split $range -] end]
  if {[level $highest] > $signal_top} {
    lappend wrong "signals routed up to $highest"
  }
}
set supply_pin_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers $layer 1
      } elseif {[level $layer] > $signal_top} {
        lappend wrong "[$term getName] on $layer"
      }
    }
  }
}
if {![dict exists $supply_pin_layers M9]} {
  lappend wrong "no supply pins on M9"
}
set mesh {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend wrong "[$net getName] on $layer"
      }
      dict set mesh $layer 1
    }
  }
}
if {[lsort [dict keys $mesh]] ne {M8 M9}} {
  lappend wrong "supply mesh on [join [lsort [dict keys $mesh]]] only"
}
set tile_top [level M5]
set tile_layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set tile_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict set tile_layers [[$box getTechLayer] getName] 1
  }
}
foreach layer [dict keys $tile_layers] {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $tile_top} {
    lappend wrong "$tile_master has $layer"
  }
}
set tile_routing [lsort -dictionary [lmap layer [dict keys $tile_layers] {
  if {[[$tech findLayer $layer] getType] ne "ROUTING"} continue
  set layer
}]]
judge layers [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }]
    : "signals to [lindex [split $route_layers -] end], supply mesh on M8 and M9, supply pins on [join [lsort -dictionary [dict keys $supply_pin_layers]] {, }], tile on [join $tile_routing {, }]"}]

if {[llength $failures]} {
  error "check: failed [join $failures {, }]"
}
puts "check: the floorplan passes on the placed tile's abstract"
