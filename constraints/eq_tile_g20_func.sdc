# eq_tile_g20 functional mode
set tile_period 800
source constraints/eq_tile_clocks.sdc

# Functional mode holds the scan enable low, which cuts the scan-in arcs of
# the scan flops and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/eq_tile_g20_ports.sdc
