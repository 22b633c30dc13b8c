r03: release 1.1 from a clean checkout
======================================

Commit ef8b451 was cloned afresh, ``build/`` linked to a new empty folder,
and at the make files' thread counts ``make signoff`` ran alone (117
minutes, exit 0), then ``signoff run signoff/blackthorn_eco1.toml
--release`` (47 minutes, exit 0). ef8b451 is release 1.1.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS blackthorn: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS blackthorn_eco1: 33 passed; not applicable: antenna

The own checks on release 1.0's top (``make checks``), then on the ECO's
(``make checks-eco``)::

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

    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 4 captures
    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-FAULT-ECO PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 17.1 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies

The release run on the ECO's configuration::

    figures: bench_throughput_gbps=108.11 bench_latency_cycles=5 bench_aligned_swaps=81 bench_cycles=9990 synth_cells=23510 die_area_um2=71646 core_area_um2=71646 cell_area_um2=7987.1 wire_length_um=1.0119e+06 power_mw=102.76 period_ns=0.888 setup_slack_ns=0.022144 hold_slack_ns=0.009372 timed_endpoints=74042 exceptions=15 excepted_endpoints=30782 max_delays_ns=12.888
    SIGNOFF PASS blackthorn_eco1: 33 passed; not applicable: antenna

Every figure equals run e01's. The mutants' one survivor is release
1.0's (``rls_engine.sv`` line 632 of the patched copy).

Databases
---------

Release 1.0's layout came out byte for byte (the hashes of run s03), and
the ECO's equals e01's:

=============================== ==================================================================
file                            SHA-256
=============================== ==================================================================
``eq_tile/6_final.def``         79b2d068817f2f80ab99f78b030b813361740ed04ad11bfb44918d6b1597e28d
``eq_tile/6_final.v``           066dc567e65fca938e1e603c1d145f530b0771af55c4b2622777d17e17d22d42
``blackthorn/6_final.def``      eb71cb034f51a0c4f285a2f8796685e71fe38dd49dfb903d75df6e8e9f7474b8
``blackthorn/6_final.v``        b161ac44d97c371d3c6a8593fa104be7bee690c85d8659e860bbd5f4d2c455e8
``eco1/6_final.def``            493a442b9852de1318dc28f75cf82a84d605a4532b02c9788d729bc737820863
``eco1/6_final.v``              2f6d04d914661866d89ad52c9e0e12047873132ca905258be93c7205f01b489d
=============================== ==================================================================

Not run
-------

``make handoff`` was not part of this run; it ran on the e01 build and
wrote 1.1's views from the same ECO database.
