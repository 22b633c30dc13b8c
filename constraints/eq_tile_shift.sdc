# eq_tile scan shift mode
set tile_period 10000
source constraints/eq_tile_clocks.sdc

# Shift mode holds the scan enable high: every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/eq_tile_ports.sdc
