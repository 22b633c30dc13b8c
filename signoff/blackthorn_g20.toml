# The 20 GBd grade of the top: the 18 GBd top's RTL, pins and outline, with
# sixteen 20 GBd tiles, at 800 ps.
include = "signoff/blackthorn_g20.limits.toml"
design = "designs/blackthorn_g20.json"

# The flat read of the top's RTL, with the RLS engine, takes about 9 minutes
# alone on this machine, so the default 15-minute limit failed under load.
patience = 6

[files]
synth = "build/blackthorn_g20/1_synth.v"
def = "build/blackthorn_g20/6_final.def"
gds = "build/blackthorn_g20/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blackthorn_g20_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blackthorn_g20_shift.sdc"]

[[macro]]
name = "eq_tile"
lef = "build/eq_tile_g20/views/eq_tile.lef"
gds = "build/eq_tile_g20/6_final.gds"
lib = { slow = "build/eq_tile_g20/views/eq_tile_SS.lib", typical = "build/eq_tile_g20/views/eq_tile_TT.lib", fast = "build/eq_tile_g20/views/eq_tile_FF.lib" }
report = "build/signoff/eq_tile_g20/report.json"

# the block's abstract, the 18 GBd grade's, and this grade's timing models,
# committed for chip integration
[[rebuilt]]
committed = "views/blackthorn.lef"
built = "build/blackthorn_g20/views/blackthorn.lef"

[[rebuilt]]
committed = "views/g20/blackthorn_*.lib"
built = "build/blackthorn_g20/views/blackthorn_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Supply bumps on a 51.84 um square pitch for each rail (three pitches of
# the M9 straps), the VSS array offset from the VDD array by half a pitch in
# x and y. Each 16 um pad feeds its rail's M9 strap at five points along
# the pad. No bump lies over the keep-out.
[power]
sources.VDD = [
  ["M9", 29.920, 8.875], ["M9", 29.920, 12.875], ["M9", 29.920, 16.875], ["M9", 29.920, 20.875], ["M9", 29.920, 24.875],
  ["M9", 81.760, 8.875], ["M9", 81.760, 12.875], ["M9", 81.760, 16.875], ["M9", 81.760, 20.875], ["M9", 81.760, 24.875],
  ["M9", 133.600, 8.875], ["M9", 133.600, 12.875], ["M9", 133.600, 16.875], ["M9", 133.600, 20.875], ["M9", 133.600, 24.875],
  ["M9", 185.440, 8.875], ["M9", 185.440, 12.875], ["M9", 185.440, 16.875], ["M9", 185.440, 20.875], ["M9", 185.440, 24.875],
  ["M9", 237.280, 8.875], ["M9", 237.280, 12.875], ["M9", 237.280, 16.875], ["M9", 237.280, 20.875], ["M9", 237.280, 24.875],
  ["M9", 289.120, 8.875], ["M9", 289.120, 12.875], ["M9", 289.120, 16.875], ["M9", 289.120, 20.875], ["M9", 289.120, 24.875],
  ["M9", 340.960, 8.875], ["M9", 340.960, 12.875], ["M9", 340.960, 16.875], ["M9", 340.960, 20.875], ["M9", 340.960, 24.875],
  ["M9", 29.920, 60.715], ["M9", 29.920, 64.715], ["M9", 29.920, 68.715], ["M9", 29.920, 72.715], ["M9", 29.920, 76.715],
  ["M9", 81.760, 60.715], ["M9", 81.760, 64.715], ["M9", 81.760, 68.715], ["M9", 81.760, 72.715], ["M9", 81.760, 76.715],
  ["M9", 133.600, 60.715], ["M9", 133.600, 64.715], ["M9", 133.600, 68.715], ["M9", 133.600, 72.715], ["M9", 133.600, 76.715],
  ["M9", 185.440, 60.715], ["M9", 185.440, 64.715], ["M9", 185.440, 68.715], ["M9", 185.440, 72.715], ["M9", 185.440, 76.715],
  ["M9", 237.280, 60.715], ["M9", 237.280, 64.715], ["M9", 237.280, 68.715], ["M9", 237.280, 72.715], ["M9", 237.280, 76.715],
  ["M9", 289.120, 60.715], ["M9", 289.120, 64.715], ["M9", 289.120, 68.715], ["M9", 289.120, 72.715], ["M9", 289.120, 76.715],
  ["M9", 340.960, 60.715], ["M9", 340.960, 64.715], ["M9", 340.960, 68.715], ["M9", 340.960, 72.715], ["M9", 340.960, 76.715],
  ["M9", 29.920, 112.555], ["M9", 29.920, 116.555], ["M9", 29.920, 120.555], ["M9", 29.920, 124.555], ["M9", 29.920, 128.555],
  ["M9", 81.760, 112.555], ["M9", 81.760, 116.555], ["M9", 81.760, 120.555], ["M9", 81.760, 124.555], ["M9", 81.760, 128.555],
  ["M9", 133.600, 112.555], ["M9", 133.600, 116.555], ["M9", 133.600, 120.555], ["M9", 133.600, 124.555], ["M9", 133.600, 128.555],
  ["M9", 185.440, 112.555], ["M9", 185.440, 116.555], ["M9", 185.440, 120.555], ["M9", 185.440, 124.555], ["M9", 185.440, 128.555],
  ["M9", 237.280, 112.555], ["M9", 237.280, 116.555], ["M9", 237.280, 120.555], ["M9", 237.280, 124.555], ["M9", 237.280, 128.555],
  ["M9", 289.120, 112.555], ["M9", 289.120, 116.555], ["M9", 289.120, 120.555], ["M9", 289.120, 124.555], ["M9", 289.120, 128.555],
  ["M9", 340.960, 112.555], ["M9", 340.960, 116.555], ["M9", 340.960, 120.555], ["M9", 340.960, 124.555], ["M9", 340.960, 128.555],
  ["M9", 81.760, 164.395], ["M9", 81.760, 168.395], ["M9", 81.760, 172.395], ["M9", 81.760, 176.395], ["M9", 81.760, 180.395],
  ["M9", 133.600, 164.395], ["M9", 133.600, 168.395], ["M9", 133.600, 172.395], ["M9", 133.600, 176.395], ["M9", 133.600, 180.395],
  ["M9", 185.440, 164.395], ["M9", 185.440, 168.395], ["M9", 185.440, 172.395], ["M9", 185.440, 176.395], ["M9", 185.440, 180.395],
  ["M9", 237.280, 164.395], ["M9", 237.280, 168.395], ["M9", 237.280, 172.395], ["M9", 237.280, 176.395], ["M9", 237.280, 180.395],
  ["M9", 289.120, 164.395], ["M9", 289.120, 168.395], ["M9", 289.120, 172.395], ["M9", 289.120, 176.395], ["M9", 289.120, 180.395],
  ["M9", 340.960, 164.395], ["M9", 340.960, 168.395], ["M9", 340.960, 172.395], ["M9", 340.960, 176.395], ["M9", 340.960, 180.395],
]
sources.VSS = [
  ["M9", 55.840, 34.795], ["M9", 55.840, 38.795], ["M9", 55.840, 42.795], ["M9", 55.840, 46.795], ["M9", 55.840, 50.795],
  ["M9", 107.680, 34.795], ["M9", 107.680, 38.795], ["M9", 107.680, 42.795], ["M9", 107.680, 46.795], ["M9", 107.680, 50.795],
  ["M9", 159.520, 34.795], ["M9", 159.520, 38.795], ["M9", 159.520, 42.795], ["M9", 159.520, 46.795], ["M9", 159.520, 50.795],
  ["M9", 211.360, 34.795], ["M9", 211.360, 38.795], ["M9", 211.360, 42.795], ["M9", 211.360, 46.795], ["M9", 211.360, 50.795],
  ["M9", 263.200, 34.795], ["M9", 263.200, 38.795], ["M9", 263.200, 42.795], ["M9", 263.200, 46.795], ["M9", 263.200, 50.795],
  ["M9", 315.040, 34.795], ["M9", 315.040, 38.795], ["M9", 315.040, 42.795], ["M9", 315.040, 46.795], ["M9", 315.040, 50.795],
  ["M9", 366.880, 34.795], ["M9", 366.880, 38.795], ["M9", 366.880, 42.795], ["M9", 366.880, 46.795], ["M9", 366.880, 50.795],
  ["M9", 55.840, 86.635], ["M9", 55.840, 90.635], ["M9", 55.840, 94.635], ["M9", 55.840, 98.635], ["M9", 55.840, 102.635],
  ["M9", 107.680, 86.635], ["M9", 107.680, 90.635], ["M9", 107.680, 94.635], ["M9", 107.680, 98.635], ["M9", 107.680, 102.635],
  ["M9", 159.520, 86.635], ["M9", 159.520, 90.635], ["M9", 159.520, 94.635], ["M9", 159.520, 98.635], ["M9", 159.520, 102.635],
  ["M9", 211.360, 86.635], ["M9", 211.360, 90.635], ["M9", 211.360, 94.635], ["M9", 211.360, 98.635], ["M9", 211.360, 102.635],
  ["M9", 263.200, 86.635], ["M9", 263.200, 90.635], ["M9", 263.200, 94.635], ["M9", 263.200, 98.635], ["M9", 263.200, 102.635],
  ["M9", 315.040, 86.635], ["M9", 315.040, 90.635], ["M9", 315.040, 94.635], ["M9", 315.040, 98.635], ["M9", 315.040, 102.635],
  ["M9", 366.880, 86.635], ["M9", 366.880, 90.635], ["M9", 366.880, 94.635], ["M9", 366.880, 98.635], ["M9", 366.880, 102.635],
  ["M9", 107.680, 138.475], ["M9", 107.680, 142.475], ["M9", 107.680, 146.475], ["M9", 107.680, 150.475], ["M9", 107.680, 154.475],
  ["M9", 159.520, 138.475], ["M9", 159.520, 142.475], ["M9", 159.520, 146.475], ["M9", 159.520, 150.475], ["M9", 159.520, 154.475],
  ["M9", 211.360, 138.475], ["M9", 211.360, 142.475], ["M9", 211.360, 146.475], ["M9", 211.360, 150.475], ["M9", 211.360, 154.475],
  ["M9", 263.200, 138.475], ["M9", 263.200, 142.475], ["M9", 263.200, 146.475], ["M9", 263.200, 150.475], ["M9", 263.200, 154.475],
  ["M9", 315.040, 138.475], ["M9", 315.040, 142.475], ["M9", 315.040, 146.475], ["M9", 315.040, 150.475], ["M9", 315.040, 154.475],
  ["M9", 366.880, 138.475], ["M9", 366.880, 142.475], ["M9", 366.880, 146.475], ["M9", 366.880, 150.475], ["M9", 366.880, 154.475],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on HTRANS[1] alone, since NONSEQ and SEQ are handled alike and IDLE and BUSY alike"

# Crossings between core_clk and hclk: four-phase handshakes whose flags pass
# sync_cell pairs, and the words that the flags qualify, held stable by the
# handshake while they are sampled.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.commit_ack", "u_core_ctrl.snap_ack", "u_regfile.commit_req", "u_regfile.snap_req"]
reason = "request and acknowledge flags of the commit and snapshot handshakes, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage_1", "u_reset_sync.stage_2"]
reason = "the core reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_regfile.u_core_rst_sync.stage_1"]
reason = "the fabric sees the core reset through a sync_cell of its own"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage_2"]
reason = "the synchronized core reset, a synchronous clear of the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.stage_thr", "u_regfile.stage_tap", "u_regfile.stage_inv", "u_regfile.cfg_target",
        "u_regfile.cfg_period", "u_regfile.cfg_init", "u_regfile.cfg_floor", "u_regfile.cfg_engine_en",
        "u_regfile.commit_sel"]
reason = "staging set, frozen configuration and commit select, held while the commit request is high and copied on the edge the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.snap_addr"]
reason = "snapshot address, held while the snapshot request is high and read on the edge the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snap_word"]
reason = "snapshot word, held while the snapshot acknowledge is high and copied on the edge the synchronized acknowledge is first seen"

# planted faults, one hazard of the design each
[[fault]]
patch = "tests/faults/swap_late_tile.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/factor_wrap.patch"
fails = "bench:run/test=rls,seed=3"

[[fault]]
patch = "tests/faults/engine_write_in_window.patch"
fails = "bench:run/test=rls_review,seed=4"

# release 1.1's own hazard: a flag that an inverse commit leaves set
[[fault]]
patch = "tests/faults/clipped_not_cleared.patch"
fails = "bench:run/test=rls_review,seed=4"
