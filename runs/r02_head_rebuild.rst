r02: clean rebuild of the commit after release 1.0
==================================================

Commit 84ae258, the first after release 1.0 (commit 8626702 and its
records in 3c3a410), changes only the top's
testbench (``rls_review``, run m02). It was cloned afresh with ``build/`` a
new empty link and built at the make files' thread counts: ``make``, then
``make signoff``, then ``signoff run --release`` for the tile and then for
the top, one run at a time. ``make`` took 10.6 minutes, ``make signoff``
42.9 (the tile's sign-off, the top's and the own checks), the release runs
15.0 and 24.9.

The layout is the one of release 1.0: ``6_final.def`` and ``6_final.v`` of
both levels and the top's three timing models have the same SHA-256 as in
r01. The GDS files differ only in their header dates; KLayout's layout
comparison finds the same geometry at both levels.

Verdicts
--------

::

    make signoff, tile:   SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    make signoff, top:    SIGNOFF PASS blackthorn: 32 passed; not applicable: frozen, antenna
    release, tile:        SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    release, top:         SIGNOFF PASS blackthorn: 32 passed; not applicable: frozen, antenna

Figures
-------

Every sign-off figure equals r01's except two: the top's mutants, now 30 of
30 drawn over all modules (r01: 29 of 30) with 19 of 20 in control logic,
and the RTL simulation times. ``record`` passed 17 of 17 at the tile and 19
of 19 at the top.

=============================== ================ ================
figure                          eq_tile          blackthorn
=============================== ================ ================
setup slack at SS               +26.8 ps         +23.8 ps
hold slack (FF)                 +3.7 ps          +9.4 ps
bench throughput                6.757 Gb/s       108.11 Gb/s
bench latency                   4 cycles         5 cycles
aligned swaps (workload)        -                81
power, workload                 4.17 mW          102.8 mW
static IR drop                  0.126%           2.10%
clock skew, port skew           10.6, 6.1 ps     31.0, 17.7 ps
clock insertion                 150 ps           422 ps
mutants caught                  30 of 30,        30 of 30,
                                20 of 20         19 of 20
planted faults caught           1 of 1           3 of 3
committed views rebuilt equal   -                4 of 4
=============================== ================ ================

The survivor in the top's control draw is mutant 110 (``rtl/rls_engine.sv``
line 631), as in m02.

Own checks
----------

``make signoff`` ran ``make checks`` at its end::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 4 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26967 flops match the RTL after 4 captures
    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies   (rebuild)
    REPLICATION PASS: both builds make the same 3216 copies   (runs/replication.tsv)

Stage balance, SLVT share, utilization, channel widths and skew read as in
r01 (stages adc 23.3, ffe_a 27.0, ffe_b 21.9, mix 27.5, slice 39.0 ps;
SLVT tile 8.6%, top 30.5%; ``core_clk`` skew tile 10.9 ps, top 30.5 ps).

Not run
-------

The strict four-state reset run and ``make xcheck-fault`` came in later
commits (run c03) and were not part of this build's ``make checks``. They
read the RTL alone, which is the same here.
