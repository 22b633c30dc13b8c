# Synthesis of the blackthorn top at the slow corner, eq_tile a black box
# Words: output folder, threads, SDC, the tile's slow Liberty, then the RTL files.

lassign $argv out_dir threads sdc_file tile_lib
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir/reports

source flow/asap7.tcl
source flow/blackthorn/settings.tcl
set_thread_count $threads

# libraries, the tile's last
foreach lib [asap7_libs SS] {
  read_liberty $lib
}
read_liberty $tile_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Scan flops come from the layout's scan step. Clock gates stay usable.
set_dont_use [concat $top_dont_use SDF*]
set_tie_cells -high $tie_high -low $tie_low
set_port_buffer BUFx2_ASAP7_75t_R

# The sixteen shadow copies are equal registers, and the layout places one
# beside each tile, so every register stays as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Registers that hold most cycles get clock gates in place of their hold
# multiplexers: the RLS engine's state, the register file and core control.
# The gate's test pin comes out tied low, and the layout's scan step puts it
# on scan_en. Synchronizer stages keep their plain flops.
set_clock_gating -cells ICGx1_ASAP7_75t_R -except {*_sync.stage_*} u_engine.* u_regfile.* u_core_ctrl.*

# Assertions serve simulation and the formal checks only.
read_rtl -top blackthorn -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# tree is taken as balanced at no latency.
set_clock_latency 0 [all_clocks]

# At normal effort the engine's CORDIC steps missed the core period after
# placement; high effort closes them for a few seconds more.
synthesize -effort high -stages $out_dir/synth_stages

report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
