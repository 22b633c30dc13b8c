s03: make signoff alone from a fresh clone
==========================================

``make signoff`` on a fresh clone with an empty build folder used to end in
SIGNOFF FAIL at ``blackthorn``: its ``rebuilt`` check compares the committed
abstract and timing models with ``build/blackthorn/views``, which only
``make`` (through ``make handoff``) wrote. Runs r01 and r02 ran ``make``
first, which hid it. Commit b11f325 makes the top's sign-off target build
and check the views before it runs.

Commit b11f325 was cloned afresh, ``build/`` linked to a new empty folder,
and ``make signoff`` ran alone at the make files' thread counts. It took
63.6 minutes and exited 0.

Verdicts
--------

::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS blackthorn: 32 passed; not applicable: frozen, antenna

The own checks at the end of ``make signoff``::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 4 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26967 flops match the RTL after 4 captures
    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies
    REPLICATION PASS: both builds make the same 3216 copies

Figures
-------

Every sign-off figure equals r02's: top setup +23.8 ps at SS, hold +9.4 ps
at FF, tile setup +26.8 ps, hold +3.7 ps, 108.108 Gb/s, latency 5 cycles,
81 aligned swaps, 102.76 mW, static IR drop 2.10% (tile 0.126%), top
mutants 30 of 30 and 19 of 20.

Release 1.0's database
----------------------

The layout is release 1.0's. These hashes are the reference that later
builds of release 1.0 are compared with; r01 and r02 gave the same:

=============================== ==================================================================
file                            SHA-256
=============================== ==================================================================
``eq_tile/6_final.def``         79b2d068817f2f80ab99f78b030b813361740ed04ad11bfb44918d6b1597e28d
``eq_tile/6_final.v``           066dc567e65fca938e1e603c1d145f530b0771af55c4b2622777d17e17d22d42
``blackthorn/6_final.def``      eb71cb034f51a0c4f285a2f8796685e71fe38dd49dfb903d75df6e8e9f7474b8
``blackthorn/6_final.v``        b161ac44d97c371d3c6a8593fa104be7bee690c85d8659e860bbd5f4d2c455e8
=============================== ==================================================================

Not run
-------

``make`` (the hand-off views in ``build/handoff``) and the release runs were
not part of this run; the top's views that sign-off compares were built by
``make signoff`` itself.
