# The 20 GBd grade of the tile: the 18 GBd tile's RTL, pins and outline at
# 800 ps.
include = "signoff/eq_tile_g20.limits.toml"
design = "designs/eq_tile_g20.json"

[files]
synth = "build/eq_tile_g20/synth.v"
def = "build/eq_tile_g20/6_final.def"
gds = "build/eq_tile_g20/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_tile_g20_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_tile_g20_shift.sdc"]

# port budgets from the mean clock arrival at the tile's registers: the
# 18 GBd tile's arrivals in, and its own share of the period out
[[timing.port]]
name = "*"
input_ns = [-0.02, 0.135]
output_ns = [0.0, 0.473]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dec_data*"
output_ns = [0.0, 0.665]
load_ff = 8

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

# planted faults, one hazard of the design each
[[fault]]
patch = "tests/faults/bank_reset_load.patch"
fails = "bench:run/test=reset,seed=2"
