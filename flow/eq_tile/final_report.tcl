# eq_tile sign-off corner: extracted parasitics, timing and the clock tree
source flow/eq_tile/common.tcl
source flow/eq_tile/reports.tcl

set corner $::env(TILE_CORNER)
set clock_tree_built 1
load_stage 6_final $corner

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final_$corner.spef
read_spef $build_dir/6_final_$corner.spef

report_stage_timing 6_final_$corner
report_clock_tree 6_final $corner
