# blackthorn global route on M2 to M7, then repair on the routes' parasitics
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

set clock_tree_built 1
load_stage 4_2_repair $repair_corners -placement
hook repair_settings
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

global_route -congestion_report_file [report_file 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
report_top_timing 5_1_grt_before_repair

# Repairs move cells, whose nets are then routed again.
global_route -start_incremental
# Under case analysis the scan enable's tree shows no slews, so its limits
# are repaired with the pin free: held at 0 its far leaves read 166 ps, free
# 401 ps, against the limit of 320.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# a grade that sets a share swaps thresholds before any cell is sized
if {[info exists vt_swap_share]} {
  source flow/vt_swap.tcl
  swap_vt_by_slack $vt_swap_share $route_setup_margin
}
repair_timing -setup -setup_margin $route_setup_margin
set_dont_use [concat $top_dont_use $hold_dont_use]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_dont_use
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_repair.rpt]
check_placement -verbose

# Power recovery: cells with more setup slack than this (ps) go from SLVT
# to LVT and registers to x1, and setup repair takes back what the paths
# need. The copies' SLVT x4 registers draw 4.6 uW on the workload against
# 1.9 for an LVT x1.
set recovery_slack 50
source flow/power_recovery.tcl
estimate_parasitics -global_routing
recover_power_by_slack $recovery_slack
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
set_dont_use [concat $top_dont_use $hold_dont_use]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_dont_use
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_recovery.rpt]
check_placement -verbose

# A grade that bounds the SLVT share: what the repairs above left over it
# goes back to LVT, the cells with the most setup slack first, and setup is
# repaired once more with SLVT barred, as hold repair has it.
if {[info exists recovery_slvt_share]} {
  estimate_parasitics -global_routing
  if {[recover_slvt_share $recovery_slvt_share]} {
    global_route -start_incremental
    set_dont_use [concat $top_dont_use $hold_dont_use]
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $hold_dont_use
    detailed_placement
    global_route -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_share.rpt]
    check_placement -verbose
  }
}

global_connect
check_supplies
estimate_parasitics -global_routing
report_top_timing 5_1_grt
report_clock_tree 5_1_grt
report_cells 5_1_grt
save_stage 5_1_grt
