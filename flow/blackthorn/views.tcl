# blackthorn timing model of one corner for the chip
source flow/blackthorn/common.tcl

set corner $::env(TOP_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_kit $corner
read_db $build_dir/6_final.odb

# The model is written from the functional constraints without driving
# cells, which write_timing_model would count into every arc.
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
puts $channel [join [flatten_sdc $func_sdc] \n]
close $channel

# the built tree and this corner's extracted wires
read_spef $build_dir/6_final_$corner.spef
set func_sdc $view_sdc
set clock_tree_built 1
read_constraints

# Port budgets count from the mean arrival at the registers, which the
# model does not carry. The chip needs it beside the model.
set channel [open $view_dir/${design}_${corner}_arrival.txt w]
foreach clock $clock_ports {
  puts $channel [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $channel

set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The model names this script as its maker, so that a committed copy
# compares equal with the next build.
set channel [open $model]
set text [read $channel]
close $channel
set channel [open $model w]
puts -nonewline $channel [regsub {^/\*[^\n]*\*/} $text "/* written by flow/blackthorn/views.tcl from the routed top, corner $corner */"]
close $channel
