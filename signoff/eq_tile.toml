include = "signoff/eq_tile.limits.toml"
design = "designs/eq_tile.json"

[files]
synth = "build/eq_tile/synth.v"
def = "build/eq_tile/6_final.def"
gds = "build/eq_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_tile_shift.sdc"]

# port budgets from the mean clock arrival at the tile's registers
[[timing.port]]
name = "*"
input_ns = [-0.02, 0.135]
output_ns = [0.0, 0.561]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dec_data*"
output_ns = [0.0, 0.711]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile takes test_mode for a uniform port list; nothing inside needs it"

# outline at RTL freeze: 58% utilization of the 11-tap netlist, aspect 1:1
[[goal]]
figure = "die_width_um"
min = 49.19
max = 49.2

[[goal]]
figure = "die_height_um"
min = 49.4
max = 49.42

# Release 1.2's power recovery: the tile's predicted workload power, set
# before the plan's first layout run (doc/implementation.rst, Release 1.2),
# 4.1715 mW in release 1.1 less 0.05 (smaller clock buffers, M3) and 0.1
# (synthesis with a price on switching, M4). It stays as set.
[[goal]]
figure = "power_mw"
max = 4.02

# planted faults, one hazard of the design each
[[fault]]
patch = "tests/faults/bank_reset_load.patch"
fails = "bench:run/test=reset,seed=2"
