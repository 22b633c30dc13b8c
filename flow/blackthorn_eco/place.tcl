# blackthorn ECO placement: each new cell beside the cells it connects to, every start cell held
source flow/blackthorn_eco/common.tcl

load_stage 7_1_eco_netlist
set block [ord::get_db_block]

# Only the fill where a new cell goes is removed, and the gaps it leaves
# are filled again after routing. Removing all fill would refill the whole
# die under new names and compare badly with the release for nothing.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
set new_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells]
set placed [place_at_centroids $new_cells]
legalize_only $new_cells
check_placement -verbose
global_connect
check_supplies

set lines {}
set fill_removed 0
foreach entry $placed {
  lassign $entry inst target start removed
  lassign $target tx ty
  lassign [center $inst] x y
  set distance [expr {abs($x - $tx) + abs($y - $ty)}]
  lappend lines [format "placed %s %s centre %.3f %.3f target %.3f %.3f distance_um %.3f fill_removed %d" [$inst getName] \
    [[$inst getMaster] getName] [to_um $x] [to_um $y] [to_um $tx] [to_um $ty] [to_um $distance] [llength $removed]]
  foreach name $removed {
    lappend lines "fill_removed $name"
  }
  incr fill_removed [llength $removed]
}
write_lines 7_2_eco_place.cells.txt $lines
puts "eco: [llength $placed] cells placed, $fill_removed fill cells removed, no start cell moved"

save_stage 7_2_eco_place
