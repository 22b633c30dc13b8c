# blackthorn global placement
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

load_stage 2_4_pins
set block [ord::get_db_block]

# Every port keeps a buffer of its own through the repairs.
hook place_settings

# Shadow copies by instance name: each register, its output inverter and
# its clock gate go to the strip of the tile edge that the register drives.
set strips {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set prefix [format $shadow_name $tile].
  set gates {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string first $prefix [$inst getName]] != 0} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      continue
    }
    if {![string match SDF* $master]} continue
    set place [register_tile_edge $inst]
    if {[lindex $place 0] != $tile} {
      error "regions: [$inst getName] does not drive tile $tile alone"
    }
    set members [list $inst]
    lassign [net_sinks [[output_term $inst] getNet]] sinks repeaters
    lappend members {*}$repeaters
    dict lappend strips $place {*}$members
  }

  # a clock gate goes with the registers it clocks
  foreach gate $gates {
    set edges {}
    foreach term [[[output_term $gate] getNet] getITerms] {
      set inst [$term getInst]
      if {$inst eq $gate} continue
      set place [register_tile_edge $inst]
      if {$place ne "" && $place ni $edges} {
        lappend edges $place
      }
    }
    if {[llength $edges] != 1} {
      error "regions: clock gate [$gate getName] clocks registers of [llength $edges] tile edges"
    }
    dict lappend strips [lindex $edges 0] $gate
  }
}

set report [open [report_file regions.txt] w]
set boxes {}
foreach place [lsort [dict keys $strips]] {
  lassign $place tile edge
  set insts [dict get $strips $place]
  set box [make_strip $tile $edge $insts]
  lappend boxes $box
  puts $report [format "strip_%s_%s cells %d area_um2 %.2f box %.3f %.3f %.3f %.3f" \
    $tile $edge [llength $insts] [cell_area $insts] {*}$box]
}
close $report

# Strips of two tiles that face each other across a channel must not meet.
foreach first $boxes {
  foreach second $boxes {
    if {$first eq $second} continue
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      error "regions: strips $first and $second overlap"
    }
  }
}

set held [hold_strip_cells]
global_placement -timing_driven -density $place_density
release_cells $held
buffer_ports

# The cells stand off the rows until they are legalized, so only the grid
# and the supply pins' nets are checked here.
global_connect
check_supplies -floorplanning
estimate_parasitics -placement
check_constraints {-no_clock -multiple_clock -loops -generated_clocks}
report_top_timing 3_1_place
save_stage 3_1_place
