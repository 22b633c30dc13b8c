# eq_tile_g20 port budgets by interface (ps, fF), from the mean clock arrival at
# the tile's registers. The inputs keep the 18 GBd grade's arrivals, which
# are a top register's clock-to-output and a short wire, not a share of the
# period. The outputs keep the tile's own share, the period less the
# output delay (327 ps to y and the scan tails; the decisions below),
# so the 88 ps that the 800 ps period takes from 888 falls on the top's side of
# each path, where the top's constraints and flat timing judge it.

set tile_driver BUFx2_ASAP7_75t_R
set tile_load 3

set sample_inputs [get_ports {smp_data[*]}]
set control_inputs [get_ports {smp_valid swap core_rst_n}]
set coefficient_inputs [get_ports {coef_ffe[*] coef_mix[*] coef_slice[*]}]
set scan_inputs [get_ports {scan_in[*] test_mode}]
set decision_outputs [get_ports {dec_data[*]}]
set ffe_outputs [get_ports {ffe_y[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell $tile_driver -pin Y [all_inputs]
set_load $tile_load [all_outputs]

# The decisions drive the top's wire to the output buffers, at 800 ps a
# path with no room for a weak driver: their load counts that wire, and
# their budget keeps the slicer's flops strong and near the east edge,
# which leaves the top 42 ps more than the tile's 1.3 share would.
set_load 8 $decision_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The inputs come from top registers through almost no logic, so each may
# change 20 ps before the mean clock arrival: the tile keeps that hold margin.

# west: samples, valid and swap from the adc and swap copies
set_input_delay {*}$outside -max 135 $sample_inputs
set_input_delay {*}$outside -min -20 $sample_inputs
set_input_delay {*}$outside -max 135 $control_inputs
set_input_delay {*}$outside -min -20 $control_inputs

# north and south: coefficient banks from the shadow copies
set_input_delay {*}$outside -max 135 $coefficient_inputs
set_input_delay {*}$outside -min -20 $coefficient_inputs

# south: scan chain heads and test mode
set_input_delay {*}$outside -max 135 $scan_inputs
set_input_delay {*}$outside -min -20 $scan_inputs

# east: decisions to the output buffers, y to the engine beside the tile
set_output_delay {*}$outside -max 665 $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs
set_output_delay {*}$outside -max 473 $ffe_outputs
set_output_delay {*}$outside -min 0 $ffe_outputs

# south: scan chain tails, whose last flop may sit anywhere in its half
set_output_delay {*}$outside -max 473 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
