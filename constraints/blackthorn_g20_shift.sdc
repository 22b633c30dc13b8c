# Blackthorn-SVR top, 20 GBd grade (blackthorn_g20), scan shift mode (ps, fF):
# the 18 GBd grade's, since no figure here follows the functional period

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds the scan enable and test mode high, so the chains are joined,
# the clock gates are open and the core reset bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The tester drives and samples every pin within 30% of the shift period,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# core domain, with chains 0 to 46, the reset under test mode and the data pins
set core_inputs [get_ports {adc_data[*] adc_valid core_rst_n}]
set core_outputs [get_ports {fec_data[*] fec_valid}]
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# The synchronizer stages absorb the release of the core reset, and shift
# bypasses their output, so the pin's way into them has no removal check.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_reset_sync.stage_*]

# fabric domain, with chain 47 and the bus
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[47]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[47]}]
set_input_delay {*}$fabric_edge -max 3000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 3000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Crossings between the two clocks carry no shift data, since every chain
# holds one clock domain. They keep the functional bound scaled to this
# period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# the same bound and no hold check from the core domain to the fabric
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
