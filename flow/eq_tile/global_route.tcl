# eq_tile global route, then repair on the routes' parasitics
source flow/eq_tile/common.tcl
source flow/eq_tile/reports.tcl

set clock_tree_built 1
load_stage 4_2_repair $repair_corners
set_routing_layers -signal $route_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

global_route -congestion_report_file [report_file 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing

# Repairs move cells, whose nets are then routed again.
global_route -start_incremental
repair_design
# a grade that sets a share swaps thresholds before any cell is sized
if {[info exists vt_swap_share]} {
  source flow/vt_swap.tcl
  swap_vt_by_slack $vt_swap_share $setup_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_repair.rpt]
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
