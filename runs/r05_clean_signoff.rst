r05: make signoff from a clean checkout with the new own checks
================================================================

Commit ea8667d (release 1.2's sources, with the formal checks of the RLS
engine, 32 seeds of the mixed reset check and sixteen scan captures in
``make checks``) was cloned afresh into a folder of the machine's cache,
``build/`` empty, and at the make files' thread counts ``make -j2 signoff``
ran: tile build, tile sign-off and top build side by side, then the top's
sign-off and the own checks. It exited 0 after 3,640 s (60.7 minutes; run
r04 took 54 alone), with records and documents written beside it. The
commits after ea8667d change records and documents only.

Verdicts::

    SIGNOFF OPEN eq_tile (not signed off): 27 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels
            fail power_mw: 4.1715 (at most 4.02) [open: ...]
    SIGNOFF OPEN blackthorn (not signed off): 29 passed; open: levels, goals; not applicable: lock, frozen, antenna
            fail eq_tile: build/signoff/eq_tile/report.json says OPEN [open: listed at the block's level]
            fail power_mw: 98.941 (at most 92.5) [open: ...]

The same verdicts as r04: only the power goals of ``signoff/pending`` are
open, and the top's level check, which reads the tile's. ``record`` passed
19 of 19 at the top and 17 of 17 at the tile. The top's figures line is
r04's::

    figures: bench_throughput_gbps=108.11 bench_latency_cycles=5 bench_aligned_swaps=81 bench_cycles=9990 synth_cells=21089 die_area_um2=71646 core_area_um2=71646 cell_area_um2=7563.7 wire_length_um=1.0036e+06 power_mw=98.941 period_ns=0.888 setup_slack_ns=0.025675 hold_slack_ns=0.009533 timed_endpoints=74518 exceptions=15 excepted_endpoints=30782 max_delays_ns=12.888

``lock`` is not applicable in a clone in the cache. In the project's own
tree at 4714a20 (the same sources and checks, records after),
``signoff run --only lock`` passed at both levels (3 of 3 items each).

The layouts are r04's byte for byte:

=========================== ====================================================================
file                        SHA-256
=========================== ====================================================================
eq_tile 6_final.def         79b2d068817f2f80ab99f78b030b813361740ed04ad11bfb44918d6b1597e28d
eq_tile 6_final.v           066dc567e65fca938e1e603c1d145f530b0771af55c4b2622777d17e17d22d42
blackthorn 6_final.def      d3738a0802291d21afe05cce9960c2932b15322c8ec09d9793cc57710d11bdae
blackthorn 6_final.v        16fb4e31f4258c62421d2c51ad13b3585c987989a894c6d065df07c9be68120f
=========================== ====================================================================

The own checks, all passing::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 16 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 16 captures
    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-MIXED-1 PASS ... XCHECK-MIXED-32 PASS
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the mixed reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown
    FORMAL-CONTROL PASS: ... (proof PASS; judged case reached)
    FORMAL-CONTROL-FAULT PASS: ... cancel_hold fails / idle_load fails / update_in_slot fails / no_grant_in_window fails
    FORMAL-MUTANT-110 PASS, FORMAL-K-CLEAR-LAST PASS, FORMAL-MUTANT-FAULT PASS
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies
    REPLICATION PASS: both builds make the same 3216 copies

Release 1.2 stays not signed off, on the power goals alone; the release
run was not repeated, since the layouts and the sign-off verdicts are
r04's.
