# Blackthorn-SVR equalizer tile, hardened once and placed sixteen times.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized netlist: twice the planned size. The plan's
# 25,000 cells was corrected to 8,000 after the first synthesis gave 7,892
# at FFE_TAPS = 11, the largest accepted setting.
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
period_ns = 0.888888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 58% utilization of the 11-tap netlist gives
# 49.194 x 49.41 um.
[[goal]]
figure = "die_area_um2"
min = 2406
max = 2431
