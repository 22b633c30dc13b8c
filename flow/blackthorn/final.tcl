# blackthorn final database, DEF and netlist, with the routed design's checks
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

set clock_tree_built 1
load_stage 5_3_fill

check_placement -verbose
check_supplies
drt::check_drc -output_file [report_file 6_final.drc.rpt]
report_cells 6_final

save_stage 6_final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/6_final.v
