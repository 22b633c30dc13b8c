# blackthorn detailed route on M2 to M7
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

set clock_tree_built 1
load_stage 5_1_grt $repair_corners -global_routing
hook repair_settings
set_routing_layers -signal $route_layers -clock $clock_layers

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [report_file 5_2_route.drc.rpt] -verbose 1

# Setup and hold again on extracted wires, where the tool can route its
# repairs in place, with the scan enable free as in the repairs before.
unset_case_analysis [get_ports scan_en]
hook routed_repair
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose
global_connect
check_supplies
report_top_timing 5_2_route
save_stage 5_2_route
