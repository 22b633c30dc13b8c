# eq_tile final database, DEF and netlist, with the routed design's checks
source flow/eq_tile/common.tcl
source flow/eq_tile/reports.tcl

set clock_tree_built 1
load_stage 5_3_fill

check_placement -verbose
check_supplies
set drc_report [report_file 6_final.drc.rpt]
drt::check_drc -output_file $drc_report
if {[file size $drc_report] > 0} {
  error "routing: design rule violations in $drc_report"
}
report_cells 6_final

save_stage 6_final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/6_final.v
