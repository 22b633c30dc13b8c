# eq_tile_g20 scan shift mode: the 18 GBd grade's, with this grade's port
# budgets
set tile_period 10000
source constraints/eq_tile_clocks.sdc

# Shift mode holds the scan enable high: every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/eq_tile_g20_ports.sdc
