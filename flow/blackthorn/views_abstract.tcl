# blackthorn abstract for the chip
source flow/blackthorn/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_kit SS
read_db $build_dir/6_final.odb

# The abstract blocks every layer in use, the pad layer and implants too,
# a little past the outline, and its supply pins keep the grid's edge
# slivers on M1 to M8. The chip gets supply pins on M9 alone, with M1 to M8
# blocked over the outline, so that bumps can land on the M9 straps.
set abstract $view_dir/${design}_written.lef
write_abstract_lef -bloat_occupied_layers $abstract

set block [ord::get_db_block]
set width [to_um [[$block getDieArea] xMax]]
set height [to_um [[$block getDieArea] yMax]]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set supply_layer M9

set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel

set kept {}
set supply 0
set layer ""
set obstruction 0
foreach line $lines {
  if {[regexp {^# } $line] && ![llength $kept]} {
    lappend kept "# written by flow/blackthorn/views_abstract.tcl from the routed top"
    continue
  }
  if {[regexp {^  PIN } $line]} {
    set supply 0
    set layer ""
  } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
    set supply 1
  }
  regexp {^      LAYER (\S+) ;} $line -> layer
  if {$supply && $layer ne $supply_layer && [regexp {^      (LAYER|  RECT) } $line]} {
    continue
  }

  if {[regexp {^  OBS$} $line]} {
    set obstruction 1
    lappend kept $line
    foreach name $blocked_layers {
      lappend kept "    LAYER $name ;" [format "     RECT  0 0 %g %g ;" $width $height]
    }
  } elseif {$obstruction && [regexp {^  END$} $line]} {
    set obstruction 0
    lappend kept $line
  } elseif {!$obstruction} {
    lappend kept $line
  }
}

set channel [open $view_dir/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $abstract
