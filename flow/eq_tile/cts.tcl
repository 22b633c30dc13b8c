# eq_tile clock tree, then the port budgets taken again from the built tree
source flow/eq_tile/common.tcl
source flow/eq_tile/reports.tcl

load_stage 3_place

if {![hook clock_tree]} {
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer
}

set clock_tree_built 1
read_constraints
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_1_cts SS
report_stage_timing 4_1_cts
save_stage 4_1_cts
