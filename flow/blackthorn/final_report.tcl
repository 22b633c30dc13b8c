# blackthorn sign-off corner: extracted parasitics, timing and the clock tree
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

set corner $::env(TOP_CORNER)
read_kit $corner
read_db $build_dir/6_final.odb

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final_$corner.spef
read_spef $build_dir/6_final_$corner.spef

# The constraints follow the parasitics, so that the port budgets count
# from the mean arrival that the extracted wires give.
set clock_tree_built 1
read_constraints
report_top_timing 6_final_$corner
report_clock_tree 6_final_$corner
