# blackthorn pins by edge
source flow/blackthorn/common.tcl

load_stage 2_3_pdn

set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [row_halo] halo_x halo_y

proc port_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

proc spread {names low high} {
  set count [llength $names]
  set wanted {}
  set index 0
  foreach name $names {
    lappend wanted [list $name [expr {$low + ($high - $low) * ($index + 0.5) / $count}]]
    incr index
  }
  return $wanted
}

# west edge, samples from north to south with the clock and the valid bit
# in the middle
set west_names {}
for {set sample 0} {$sample < 32} {incr sample} {
  if {$sample == 16} {
    lappend west_names adc_valid core_clk
  }
  for {set component 0} {$component < 3} {incr component} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend west_names adc_data\[[expr {192 * $component + 6 * $sample + $bit}]\]
    }
  }
}
set west_low [expr {$die_y0 + $halo_y}]
set west_high [expr {$die_y1 - $keepout_size - $halo_y}]
set west [spread [lreverse $west_names] $west_low $west_high]

# east edge, the decisions of each tile in its own share of its row's
# height and the valid bit beside the middle row
set east {}
set row_index 0
foreach plan_row $site_plan {
  set tiles [lsort -integer [lmap name $plan_row { if {[string is integer -strict $name]} { set name } else continue }]]
  set row_tiles [lmap index $tiles { tile_instance $index }]
  lassign [box_um [[lindex $row_tiles 0] getBBox]] x0 y0 x1 y1
  set names {}
  foreach index $tiles {
    for {set tributary 0} {$tributary < 3} {incr tributary} {
      for {set bit 0} {$bit < 2} {incr bit} {
        lappend names fec_data\[[expr {32 * $tributary + 2 * $index + $bit}]\]
      }
    }
  }
  if {$row_index == 1} {
    lappend names fec_valid
  }
  lappend east {*}[spread [lreverse $names] $y0 $y1]
  incr row_index
}

# south edge, each tile's chains under its column, the top's core chains
# across the die in the order they are stitched, and the bus, resets, test
# controls and the fabric chain under the control block's site
set south {}
lassign [site_of ctrl] ctrl_column
foreach index [lsort -integer [lmap name [concat {*}$site_plan] { if {[string is integer -strict $name]} { set name } else continue }]] {
  lassign [box_um [[tile_instance $index] getBBox]] x0 y0 x1 y1
  set names {}
  foreach bit [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    lappend names scan_in\[$bit\] scan_out\[$bit\]
  }
  set share [expr {($x1 - $x0) / 3}]
  set slot [expr {[lindex [site_of $index] 1]}]
  lappend south {*}[spread $names [expr {$x0 + $slot * $share}] [expr {$x0 + ($slot + 1) * $share}]]
}
lassign $core_chains first_chain last_chain
set chain_count [expr {$last_chain - $first_chain + 1}]
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
  set middle [expr {$die_x0 + ($die_x1 - $die_x0) * ($chain - $first_chain + 0.5) / $chain_count}]
  lappend south {*}[spread [list scan_in\[$chain\] scan_out\[$chain\]] [expr {$middle - $halo_x}] [expr {$middle + $halo_x}]]
}
set bus_names [concat \
  [port_bits ahb_hwdata 32] [port_bits ahb_haddr 12] [port_bits ahb_htrans 2] \
  ahb_hsel ahb_hwrite [port_bits ahb_hsize 3] ahb_hready hclk hresetn \
  ahb_hreadyout ahb_hresp [port_bits ahb_hrdata 32] \
  scan_in\[$fabric_chain\] scan_out\[$fabric_chain\] core_rst_n scan_en test_mode]
set ctrl_x0 [expr {[lindex [box_um [[tile_instance [lindex $site_plan 0 [expr {$ctrl_column - 1}]]] getBBox]] 2]}]
set ctrl_x1 [expr {[lindex [box_um [[tile_instance [lindex $site_plan 0 [expr {$ctrl_column + 1}]]] getBBox]] 0]}]
lappend south {*}[spread $bus_names [expr {$ctrl_x0 + $halo_x}] [expr {$ctrl_x1 - $halo_x}]]

# every port on an edge, once
set placed [lmap entry [concat $west $east $south] { lindex $entry 0 }]
set ports [lsort [lmap term [$block getBTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]]
if {[lsort $placed] ne $ports} {
  set missing [lmap port $ports { if {$port in $placed} continue; set port }]
  error "pins: ports without an edge or placed twice: [lrange $missing 0 9]"
}

# Supply straps on a pin's layer that reach the edge close tracks to pins.
proc strap_spans {layer_name edge} {
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lassign [box_um $box] bx0 by0 bx1 by1
        switch $edge {
          west { if {$bx0 <= $x0 + 1.0} { lappend spans [list $by0 $by1] } }
          east { if {$bx1 >= $x1 - 1.0} { lappend spans [list $by0 $by1] } }
          south { if {$by0 <= $y0 + 1.0} { lappend spans [list $bx0 $bx1] } }
        }
      }
    }
  }
  return $spans
}

# Pins in the order wanted, each on the free track nearest its place, at
# least min_tracks apart.
set min_tracks 3
proc place_edge {edge wanted layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [lmap track [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}] { to_um $track }]
  set keep [expr {[to_um [$layer getSpacing]] + [to_um [$layer getWidth]]}]
  set spans [strap_spans $layer_name $edge]
  set free [lmap track $tracks {
    set blocked 0
    foreach span $spans {
      if {$track > [lindex $span 0] - $keep && $track < [lindex $span 1] + $keep} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set track
  }]
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  set next 0
  set count [llength $free]
  set result {}
  foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry name position
    set index $next
    while {$index + 1 < $count && abs([lindex $free [expr {$index + 1}]] - $position) <= abs([lindex $free $index] - $position)} {
      incr index
    }
    if {$index >= $count} {
      error "pins: the $edge edge has no room for $name"
    }
    set track [lindex $free $index]
    switch $edge {
      west { set location [list $x0 $track] }
      east { set location [list $x1 $track] }
      south { set location [list $track $y0] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    lassign [box_um [[$block findBTerm $name] getBBox]] px0 py0 px1 py1
    lappend result [list $name $edge $layer_name [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
    set next [expr {$index + $::min_tracks}]
  }
  return $result
}

set report [open [report_file pins.txt] w]
foreach {edge wanted layer} [list west $west $pin_layer_horizontal east $east $pin_layer_horizontal south $south $pin_layer_vertical] {
  foreach line [place_edge $edge $wanted $layer] {
    puts $report [format "%-16s %-5s %s %9.3f %9.3f" {*}$line]
  }
}
close $report

check_constraints {-no_clock -multiple_clock -loops -generated_clocks}
save_stage 2_4_pins
