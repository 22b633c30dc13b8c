# blackthorn filler and decap cells in every gap of the rows
source flow/blackthorn/common.tcl

set clock_tree_built 1
load_stage 5_2_route

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
save_stage 5_3_fill
