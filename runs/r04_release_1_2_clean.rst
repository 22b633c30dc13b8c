r04: release 1.2 from a clean checkout, and the release run
===========================================================

Commit 15975ce (release 1.2's sources at 73bcebe, its views and records
at 21dcc9d, documents after) was cloned afresh into a folder of the
machine's cache, ``build/`` linked to a new empty folder, and at the make
files' thread counts ``make -j2 signoff`` ran alone: tile build, tile
sign-off and top build side by side, then the top's sign-off and the own
checks (54 minutes, exit 0). ``signoff run --release`` then ran on both
configurations, each with its own ``--out``.

Verdicts
--------

``make signoff``::

    SIGNOFF OPEN eq_tile (not signed off): 27 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels
            fail power_mw: 4.1715 (at most 4.02) [open: ...]
    SIGNOFF OPEN blackthorn (not signed off): 29 passed; open: levels, goals; not applicable: lock, frozen, antenna
            fail eq_tile: .../signoff/eq_tile/report.json says OPEN [open: listed at the block's level]
            fail power_mw: 98.941 (at most 92.5) [open: ...]

The open items are the two power goals of ``signoff/pending`` and, at the
top, the tile's level, which is open on the tile's goal. Every other check
passed, ``record`` included (19 of 19: the top's figures equal those that
run s04 recorded in ``runs/signoff.csv``). The figures line of the top::

    figures: bench_throughput_gbps=108.11 bench_latency_cycles=5 bench_aligned_swaps=81 bench_cycles=9990 synth_cells=21089 die_area_um2=71646 core_area_um2=71646 cell_area_um2=7563.7 wire_length_um=1.0036e+06 power_mw=98.941 period_ns=0.888 setup_slack_ns=0.025675 hold_slack_ns=0.009533 timed_endpoints=74518 exceptions=15 excepted_endpoints=30782 max_delays_ns=12.888

``lock`` was not applicable in the clean clone: sign-off compares the
project's locked copies with a folder beside the project's root, which a
clone in the cache does not have. A second clone of 15975ce, placed where
that folder exists, ran ``signoff run signoff/eq_tile.toml --only lock``
and the same for ``signoff/blackthorn.toml``, each with its own
``--out``: ``PASS lock 3 of 3 items passed`` at both levels. No other
check ran in that clone.

The own checks (``make checks``, part of ``make signoff``)::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 4 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 4 captures
    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies
    REPLICATION PASS: both builds make the same 3216 copies

Flat timing read +21.9 ps setup at SS, +26.4 ps hold at SS and +7.0 ps
hold at FF, SLVT 8.6% in the tile and 26.6% at the top: run s04's
figures.

Release run
-----------

``--release`` admits nothing open, so the goals that ``signoff/pending``
lists fail there::

    SIGNOFF FAIL eq_tile (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels
            fail power_mw: 4.1715 (at most 4.02) [open: ...]
    SIGNOFF FAIL blackthorn (not signed off): 29 passed; failed: levels, goals; not applicable: lock, frozen, antenna
            fail eq_tile: .../signoff_release/eq_tile/report.json says FAIL
            fail power_mw: 98.941 (at most 92.5) [open: ...]

The tile's release run took 22 minutes and the top's 33 (exit 1 both).
Every check but the goals, and the top's level that reads the tile's
release verdict, passed under the release bars too, the top's
``record`` and ``faults`` (4 of 4) included; the figures equal those of
``make signoff``.

Release 1.2 is therefore not released as signed off. The database of this
build is the hand-off, as records w02 to w04 and s04 explain.

Databases
---------

The clean build's layouts are byte for byte those of run s04:

=============================== ==================================================================
file                            SHA-256
=============================== ==================================================================
``eq_tile/6_final.def``         79b2d068817f2f80ab99f78b030b813361740ed04ad11bfb44918d6b1597e28d
``eq_tile/6_final.v``           066dc567e65fca938e1e603c1d145f530b0771af55c4b2622777d17e17d22d42
``blackthorn/6_final.def``      d3738a0802291d21afe05cce9960c2932b15322c8ec09d9793cc57710d11bdae
``blackthorn/6_final.v``        16fb4e31f4258c62421d2c51ad13b3585c987989a894c6d065df07c9be68120f
=============================== ==================================================================

The tile's equal release 1.1's (run r03), and the committed timing models
and abstract of the top compared equal with the rebuilt ones
(``rebuilt``, 4 of 4).

Timing views, one corner a session
----------------------------------

A view of a hardened level written with several corners loaded can carry
the slow corner's clock-to-output in its fast view, which hides hold
misses one level up. The flow writes each corner's timing model in a
session of its own, with only that corner's libraries and parasitics
loaded, from the constraints without driving cells. The models of this
build were read for the range of their clock-to-output arcs (first table
entry, rising output) and of their hold constraints:

================ ================ ================ ================
view             SS (ps)          TT (ps)          FF (ps)
================ ================ ================ ================
eq_tile, clock   220.0 to 360.9   160.4 to 258.0   126.3 to 200.1
to output (76)
blackthorn,      285.9 to 737.1   200.6 to 526.1   152.2 to 429.0
clock to output
(326)
================ ================ ================ ================

Each fast view carries the fast corner's delays. The same reading of the
committed ``views/blackthorn_*.lib`` gave the same ranges.
