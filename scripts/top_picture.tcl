# Picture of a blackthorn layout stage, without the supply wires
source flow/asap7.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $width {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
