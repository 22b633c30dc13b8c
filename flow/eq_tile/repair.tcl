# eq_tile repair behind the clock tree: limits, setup at SS, hold at SS and FF
source flow/eq_tile/common.tcl
source flow/eq_tile/reports.tcl

set clock_tree_built 1
load_stage 4_1_cts $repair_corners
estimate_parasitics -placement

repair_design
# a grade that sets a share swaps thresholds before any cell is sized
if {[info exists vt_swap_share]} {
  source flow/vt_swap.tcl
  swap_vt_by_slack $vt_swap_share $setup_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing 4_2_repair
save_stage 4_2_repair
