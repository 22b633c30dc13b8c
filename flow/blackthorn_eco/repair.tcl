# blackthorn ECO repair: limits, setup and hold on what the change touched, at SS and FF
source flow/blackthorn_eco/common.tcl

load_stage 7_3_eco_clock_scan $repair_corners
hook repair_settings
eco_parasitics 7_4_eco_repair
read_constraints
set block [ord::get_db_block]
set changes [read_changes]

set new_cells [changed_cells $changes]
report_through 7_4_eco_repair_before $new_cells

# Every cell and net is held but the new cells and the changed nets, so
# that the repairs can size the new cells and buffer the changed nets and
# nothing else. Clock and scan enable nets stay as the tree built them.
set free_nets {}
foreach net [changed_nets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set free_nets $net 1
  }
}
set free_cells {}
set new_names {}
foreach inst $new_cells {
  dict set free_cells $inst 1
  dict set new_names [$inst getName] 1
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $free_cells $inst]} {
    $inst setDoNotTouch 1
  }
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
  if {![dict exists $free_nets $net]} {
    $net setDoNotTouch 1
  }
}

# The new paths are repaired to the routed repair's margin, so that none
# of them becomes the top's worst once routed. The new cells keep their
# logic and names, which the later stages look up.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_remap
set_dont_use [concat $top_dont_use $hold_dont_use]
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
unset_dont_use $hold_dont_use

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# What the repairs added, resized or moved; no start cell may be among them.
set added {}
set resized {}
set to_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
    lappend to_place $inst
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    if {![dict exists $free_cells $inst]} {
      error "repair: the start cell $name was resized"
    }
    lappend resized [list $name $master [[$inst getMaster] getName]]
    if {[[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
      lappend to_place $inst
    }
  } elseif {$location ne [$inst getLocation]} {
    if {![dict exists $free_cells $inst]} {
      error "repair: the start cell $name moved"
    }
    lappend to_place $inst
  }
}
set removed {}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    if {![dict exists $new_names $name]} {
      lappend removed [list $name [lindex $entry 0]]
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    mark_new_net $net
  }
}

# Added and resized cells are placed again like the new ones.
foreach inst $to_place {
  $inst setPlacementStatus NONE
}
set placed [place_at_centroids $to_place]
legalize_only [concat $new_cells $to_place]
check_placement -verbose
global_connect
check_supplies

eco_parasitics 7_4_eco_repair
read_constraints
report_through 7_4_eco_repair [concat $new_cells [lmap entry $added { $block findInst [lindex $entry 0] }]]

set lines {}
foreach entry $added {
  lappend lines "added [join $entry { }]"
}
foreach entry $resized {
  lappend lines "resized [join $entry { }]"
}
foreach entry $removed {
  lappend lines "removed [join $entry { }]"
}
foreach entry $placed {
  lassign $entry inst target location fill
  lappend lines [format "placed %s at %.3f %.3f fill_removed %d" [$inst getName] [to_um [lindex $location 0]] \
    [to_um [lindex $location 1]] [llength $fill]]
}
write_lines 7_4_eco_repair.cells.txt $lines
puts "eco: repair added [llength $added], resized [llength $resized], removed [llength $removed] cells"

save_stage 7_4_eco_repair
