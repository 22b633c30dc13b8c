# blackthorn ECO fill: the gaps that the ECO's cells left, filled under names of the ECO's own
source flow/blackthorn_eco/common.tcl

load_stage 7_5_eco_route
set block [ord::get_db_block]

set fill_before 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_before
  }
}
filler_placement -prefix ${eco_name}_FILLER_ $filler_cells
set lines {}
foreach inst [$block getInsts] {
  if {[is_fill $inst] && [string match ${eco_name}_FILLER_* [$inst getName]]} {
    lappend lines "added [$inst getName] [[$inst getMaster] getName]"
  }
}
write_lines 7_6_eco_fill.cells.txt $lines
puts "eco: [llength $lines] fill cells added to the $fill_before kept"

global_connect
check_placement -verbose
check_supplies
save_stage 7_6_eco_fill
