# blackthorn repair behind the tree: limits, setup at SS, hold at SS and FF
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

set clock_tree_built 1
load_stage 4_1_cts $repair_corners -placement
hook repair_settings
estimate_parasitics -placement

# Under case analysis the scan enable's tree shows no slews, so its limits
# are repaired with the pin free: held at 0 its far leaves read 166 ps, free
# 401 ps, against the limit of 320.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# a grade that sets a share swaps thresholds before any cell is sized
if {[info exists vt_swap_share]} {
  source flow/vt_swap.tcl
  swap_vt_by_slack $vt_swap_share $setup_margin
}
repair_timing -setup -setup_margin $setup_margin

# Hold buffers are slow cells, so they are kept off SLVT, which setup
# repair spends and of which the top may hold 35% of its cells.
set_dont_use [concat $top_dont_use $hold_dont_use]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_dont_use
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_top_timing 4_2_repair
report_clock_tree 4_2_repair
report_cells 4_2_repair
save_stage 4_2_repair
