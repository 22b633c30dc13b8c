# eq_tile views for the top: abstract LEF and one corner's timing model.
# Each corner runs in a session of its own, from the layout constraints
# without driving cells, which the model would count into every arc.
source flow/eq_tile/common.tcl

set corner $::env(TILE_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_kit $corner
read_db $build_dir/6_final.odb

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

# the clock as the built tree gives it, and this corner's extracted wires
set clock_tree_built 1
read_constraints $view_sdc
read_spef $build_dir/6_final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
