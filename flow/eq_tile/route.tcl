# eq_tile detailed route on M2 to M5
source flow/eq_tile/common.tcl

set clock_tree_built 1
load_stage 5_1_grt
set_routing_layers -signal $route_layers

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [report_file 5_2_route.drc.rpt] -verbose 1

check_placement -verbose
global_connect
check_supplies
save_stage 5_2_route
