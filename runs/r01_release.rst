r01: release 1.0 from a clean checkout
======================================

Commit 8626702 was cloned afresh with ``build/`` a new empty link and built
at the make files' thread counts (4, and 8 for the top's detailed routing):
``make``, then ``make signoff``, then ``signoff run --release`` at both
levels. ``make`` took 12 minutes. The top's ``6_final.def`` and
``6_final.v`` have the same SHA-256 as those of p04, s01 and s02, and the
committed views and replication record matched the rebuilt ones.

Verdicts
--------

::

    make signoff, tile:   SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    make signoff, top:    SIGNOFF PASS blackthorn: 32 passed; not applicable: frozen, antenna
    release, tile:        SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    release, top:         SIGNOFF PASS blackthorn: 32 passed; not applicable: frozen, antenna

The first attempt ran the top's sign-off, the tile's release run and the
top's release run side by side. Together they exhausted the machine's 47 GB:
the kernel killed one router process of the top's sign-off (``routing``
ended ``openroad exited with -9``) and then the top's release run. Both
were stopped, and the top's sign-off was run again alone with the same
command that ``make signoff`` runs, followed by ``make checks``. The top's
release run then ran beside the tail of that run, whose memory was by then
small. Nothing in the project changed between the attempts.

Figures
-------

From sign-off, all within 2% of ``runs/signoff.csv`` (``record``: tile 17
of 17, top 19 of 19):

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
mutants caught                  30 of 30,        29 of 30,
                                20 of 20         19 of 20
planted faults caught           1 of 1           3 of 3
committed views rebuilt equal   -                4 of 4
synthesized cells               7,841            23,476
=============================== ================ ================

Own checks
----------

``make checks`` passed on the same build in 2.4 minutes::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 4 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26967 flops match the RTL after 4 captures
    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies   (rebuild)
    REPLICATION PASS: both builds make the same 3216 copies   (runs/replication.tsv)

================================ ====================================================
check                            result
================================ ====================================================
stage balance, flat, SS          adc 23.3, ffe_a 27.0, ffe_b 21.9, mix 27.5, slice
                                 39.0 ps; spread 17.1 ps (at most 120); ``fec_``
                                 outputs 50.8 ps
replication                      3,216 copies, each register's copies drive one tile
                                 only, the same in the rebuild and the record
SLVT share                       tile 8.6%, top 30.5% (at most 35%)
utilization                      tile 60.8% routed (58% at the floorplan), top rows
                                 29.2%
aspect                           tile 49.194 x 49.41 um, top 378.54 x 189.27 um, 2:1
channel widths                   columns 11.634 to 11.958 um, rows 10.224 to
                                 10.308 um (at most 12)
skew                             tile 10.9 ps; top ``core_clk`` 30.5 ps, ``hclk``
                                 2.4 ps; tile clock pins at 259.0 to 278.9 ps
================================ ====================================================

The floorplan check of ``make`` also passed: the keep-out is empty and
blocked, the 862 pins are on their edges, and no cell well lies more than
30 um from a tap.

Not run
-------

A run of ``make signoff`` that carried the top through in one go was not
made after the memory failure. The top's sign-off and the own checks were
run by their own commands on the same build instead.
