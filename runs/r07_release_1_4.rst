r07: release 1.4 from a clean checkout
======================================

Commit 4999c4a, release 1.4, was cloned afresh into a folder of the
machine's cache, ``build/`` empty, and at the make files' thread counts
``make -j4 signoff`` ran: both grades side by side, each with its tile's
build and sign-off, its top's build, the top's sign-off and the own
checks (the RTL checks once, with the 18 GBd grade). It exited 0 after
5,741 s (95.7 minutes; release 1.3's one grade took 68.2 in r06). An
earlier start from 377eda1 stopped after a minute: the g20 tile's KLayout
technology file was written before its build folder existed, which
4999c4a fixes. The commits after 4999c4a change documents, records and
``tools/README.rst`` only.

Verdicts of ``make signoff``::

    SIGNOFF PASS eq_tile_g20: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF OPEN eq_tile (not signed off): 27 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels
            fail power_mw: 4.0813 (at most 4.02) [open: ...]
    SIGNOFF PASS blackthorn_g20: 31 passed; not applicable: lock, frozen, antenna
    SIGNOFF OPEN blackthorn (not signed off): 29 passed; open: levels, goals; not applicable: lock, frozen, antenna
            fail eq_tile: build/signoff/eq_tile/report.json says OPEN [open: listed at the block's level]
            fail power_mw: 97.481 (at most 92.5) [open: ...]

The 20 GBd levels pass every check, ``record`` (17 and 19 items) and the
top's ``rebuilt`` (the abstract equal to ``views/blackthorn.lef``, the
models to ``views/g20``) and ``levels`` included. The 18 GBd levels are
open on release 1.2's power goals alone, as in release 1.3::

    figures: bench_throughput_gbps=120 bench_latency_cycles=5 bench_aligned_swaps=80 bench_cycles=10578 synth_cells=21196 die_area_um2=71646 core_area_um2=71646 cell_area_um2=8068.2 wire_length_um=9.9752e+05 power_mw=115.76 period_ns=0.8 setup_slack_ns=0.00361 hold_slack_ns=0.009293 timed_endpoints=74518 exceptions=15 excepted_endpoints=30782 max_delays_ns=12.8
    figures: bench_throughput_gbps=7.5 bench_latency_cycles=4 bench_cycles=19483 synth_cells=8045 die_area_um2=2430.7 core_area_um2=2325.3 cell_area_um2=1452.9 wire_length_um=39998 power_mw=4.7982 period_ns=0.8 setup_slack_ns=0.020117 hold_slack_ns=0.003717 timed_endpoints=3522 exceptions=2 excepted_endpoints=0
    figures: bench_throughput_gbps=108.11 bench_latency_cycles=5 bench_aligned_swaps=81 bench_cycles=9990 synth_cells=21158 die_area_um2=71646 core_area_um2=71646 cell_area_um2=7695.2 wire_length_um=1.0017e+06 power_mw=97.481 period_ns=0.888 setup_slack_ns=0.031749 hold_slack_ns=0.009697 timed_endpoints=74518 exceptions=15 excepted_endpoints=30782 max_delays_ns=12.888
    figures: bench_throughput_gbps=6.757 bench_latency_cycles=4 bench_cycles=19483 synth_cells=7896 die_area_um2=2430.7 core_area_um2=2325.3 cell_area_um2=1447.5 wire_length_um=39426 power_mw=4.0813 period_ns=0.888 setup_slack_ns=0.029801 hold_slack_ns=0.005631 timed_endpoints=3522 exceptions=2 excepted_endpoints=0

``lock`` is not applicable in a clone in the cache. In the project's tree
``signoff lock`` passed for every level.

The own checks, all passing (18 GBd first where both grades print)::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 16 captures (both grades)
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 16 captures (both grades)
    XCHECK PASS, XCHECK-STRICT PASS, XCHECK-MIXED-1 to XCHECK-MIXED-32 PASS
    XCHECK-FAULT PASS (the strict and the mixed check on the bank fault, CLIPPED unknown)
    FORMAL-CONTROL PASS, FORMAL-CONTROL-FAULT PASS (four), FORMAL-MUTANT-110 PASS, FORMAL-K-CLEAR-LAST PASS, FORMAL-MUTANT-FAULT PASS
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy (both grades)
    BALANCE PASS: spread 13.2 ps over 5 stages
    BALANCE PASS: spread 31.2 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles (both grades)
    REPLICATION PASS: both builds make the same 3216 copies (twice for each grade)
    SPARE-REACH-TEST PASS: the tile's check fails on reach_coefficients
    SPARE-REACH-TEST PASS: the top's check fails on reach_engine reach_swap

The 18 GBd layouts equal run r06's and the 20 GBd layouts run g03's, byte
for byte:

=============================== ====================================================================
file                            SHA-256
=============================== ====================================================================
eq_tile 6_final.def             ce25bf0ed0b8e5974d943f5a40152094a365bfdb97cb5fa86de2f4b557d5f3c7
eq_tile 6_final.v               bd8d56ca404558d629d4d15eb3a38d43e4b9b2f45a4414b3b55d17df3f16caba
blackthorn 6_final.def          c8d5dcbd3a7467bb151915fbbff8fd01f16e88d9c9a9b6c273248fcacc5de11f
blackthorn 6_final.v            ab346a7a0f5c90f572979c67095d30ab148affee7d2002133ba3f8d23b36d31e
eq_tile_g20 6_final.def         63f5dd7f55f1091e0314c455ba0020415df697cc40bdf59ed37b9de68c86a488
eq_tile_g20 6_final.v           f3440a602dd203ab82710ed9b244d5003ac605651f673a148fc3e40f05e57e07
blackthorn_g20 6_final.def      21cefa08e209683957b785ae28abe2e658d9e84265c4e038d7b3d702ed30a79c
blackthorn_g20 6_final.v        ce4c5f316ecc7c166a662258d0d9891da384124a9839f63f9ed1cef3b2060d30
=============================== ====================================================================

Release runs
------------

``signoff run --release`` ran on both 20 GBd configurations in the same
clone after ``make signoff``, each into a folder of its own. The first
attempt, started when the top's sign-off had finished, ran out of disk:
the machine's disk filled with earlier builds in the cache and the two
runs' copies of the project for planted faults, so their benches did not
build (``Can't write file``), and they ended SIGNOFF FAIL on checks that
could not run (tile: bench, faults, record; top: mutants, bench, drc,
gatesim, power, ir, sdc, exceptions and more). Old builds were deleted and
both runs started again on the unchanged build:

::

    SIGNOFF PASS eq_tile_g20: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS blackthorn_g20: 31 passed; not applicable: lock, frozen, antenna

The tile's release run took 33 minutes and the top's 46, side by side.
Both 20 GBd levels are signed off. The release bars were not run on the
18 GBd levels, whose open power goals they would fail as in r06.

``make handoff`` (10 s) and ``make handoff GRADE=g20`` (13 s, with the
timing models' check against the port budgets) then wrote the views of
each grade to ``build/handoff`` and ``build/handoff_g20``. The two grades'
``blackthorn.lef`` are equal byte for byte.
