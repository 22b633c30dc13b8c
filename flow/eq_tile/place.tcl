# eq_tile placement: a first placement orders the scan chains, then a timing
# driven placement, port buffers, electrical repair and legal rows
source flow/eq_tile/common.tcl
source flow/eq_tile/reports.tcl

load_stage 2_floorplan

global_placement -density $place_density
source flow/eq_tile/scan_stitch.tcl
check_constraints

global_placement -timing_driven -density $place_density
source flow/spares.tcl
set spare_clusters [insert_spare_groups $spare_groups]
if {[info exists spare_reach_um]} {
  lappend spare_clusters {*}[cover_spare_reach $spare_groups $spare_reach_um $spare_clusters]
}
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
if {[info exists spare_reach_um]} {
  lappend spare_clusters {*}[hold_spare_reach $spare_groups $spare_reach_um $spare_clusters]
}
check_placement -verbose
report_spares [report_file spares_3_place.txt] $spare_clusters $spare_groups

global_connect
check_supplies
check_constraints
estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v
