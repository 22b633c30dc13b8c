# Blackthorn-SVR top, 20 GBd grade (blackthorn_g20), functional mode (ps, fF):
# the 18 GBd grade's constraints with the core clock at 800 ps and the
# figures that are a share of its period scaled with it

# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mission mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# samples from the deserializer
set sample_ports [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_edge -max 320 $sample_ports
set_input_delay {*}$core_edge -min 0 $sample_ports

# decisions to the FEC decoder
set decision_ports [get_ports {fec_data[*] fec_valid}]
set_output_delay {*}$core_edge -max 400 $decision_ports
set_output_delay {*}$core_edge -min 0 $decision_ports

# AHB-Lite
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1000 $bus_inputs
set_input_delay {*}$fabric_edge -min 0 $bus_inputs
set_output_delay {*}$fabric_edge -max 1000 $bus_outputs
set_output_delay {*}$fabric_edge -min 0 $bus_outputs

# The bus reset drives HREADYOUT and HRESP within its own cycle, so it
# arrives in the first quarter of the cycle to leave room for that path.
set_input_delay {*}$fabric_edge -max 500 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# Scan ports carry no data in this mode. Each keeps half a period of its
# chain's clock either way, chains 0 to 46 on core_clk and 47 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max 1000 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric_edge -max 1000 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[47]}]

# The core reset is asserted at any time and released through reset_sync.
# Its way to the two synchronizer stages is bounded by one core period and
# has no hold check, because the stages absorb the release edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_reset_sync.stage_*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_reset_sync.stage_*]

# Its other ways pass the test-mode bypass, which this mode holds off but
# which merges with other logic in the netlist. They are timed as if the pin
# changed a tenth of a period after the core clock, about when the
# synchronizer's own output does.
set_input_delay {*}$core_edge -max 80 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# Crossings between the asynchronous clocks go through sync_cell flags, and
# the data that the flags qualify is held by the handshake. Each crossing is
# bounded by one period of the capturing clock, so that the data settles
# before the flag is seen, and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
