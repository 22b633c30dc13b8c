# Blackthorn-SVR top, 20 GBd speed grade: the RTL, pins and outline of the
# 18 GBd top, with sixteen 20 GBd tiles, closed at 1.25 GHz.
kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells: twice the planned 16,000.
cells = 32000

[limits]
# The top's share of the 3% static drop per rail; the tile holds 0.5%.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Samples from the adjacent deserializer
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.32]

# Decisions to the FEC decoder
[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# AHB-Lite register file
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# 96 decision bits every core cycle at 1.25 GHz
[[goal]]
figure = "bench_throughput_gbps"
min = 120.0

# Samples at the input pins to decisions at the output pins
[[goal]]
figure = "bench_latency_cycles"
max = 14

# The 18 GBd top's outline, so that either grade fits the same chip floorplan.
[[goal]]
figure = "die_area_um2"
min = 70930
max = 71650
