# Blackthorn-SVR equalizer tile, 20 GBd speed grade: the RTL, pins and
# outline of the 18 GBd tile, closed at 1.25 GHz.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized netlist: twice the planned 8,000 cells.
cells = 16000

[limits]
# The tile's share of the 3% static drop per rail; the top holds 2.5%.
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The 18 GBd tile's outline, so that either grade fits the same top.
[[goal]]
figure = "die_area_um2"
min = 2406
max = 2431
