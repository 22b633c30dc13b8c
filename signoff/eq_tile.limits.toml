# Blackthorn-SVR equalizer tile, hardened once and placed sixteen times.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized netlist: twice the planned 25,000 cells.
cells = 50000

[limits]
# The tile's share of the 3% static drop per rail; the top holds 2.5%.
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
