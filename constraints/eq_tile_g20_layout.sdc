# eq_tile_g20 constraints for synthesis and layout: the 20 GBd grade's
# functional timing with the scan enable left free, so that its net gets a
# buffer tree and the shift paths get hold repair
set tile_period 800
source constraints/eq_tile_clocks.sdc
source constraints/eq_tile_g20_ports.sdc

# south: scan enable from the top's test port
set_input_delay {*}$outside -max 135 [get_ports scan_en]
set_input_delay {*}$outside -min -20 [get_ports scan_en]
