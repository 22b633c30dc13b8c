# eq_tile abstract and slow timing model of the placed tile, for CI's
# floorplan of the top
source flow/eq_tile/common.tcl

set view_dir $::env(TILE_VIEWS)
file mkdir $view_dir

read_kit SS
read_db $build_dir/3_place.odb

# Driving cells come out of the constraints, since the model would count
# them into every arc.
proc flatten_sdc {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend lines {*}[flatten_sdc $inner]
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

set view_sdc $view_dir/${design}_views.sdc
set channel [open $view_sdc w]
puts $channel [join [flatten_sdc $layout_sdc] \n]
close $channel

# The clock stays ideal and the wires are estimated from the placement, so
# the arcs are rough and serve the top's floorplan only.
read_constraints $view_sdc
estimate_parasitics -placement

write_timing_model -library_name ${design}_SS -cell_name $design $view_dir/${design}_SS.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# the database behind the views, for the check that reads them
set channel [open $view_dir/$design.source w]
puts $channel $build_dir/3_place.odb
close $channel
