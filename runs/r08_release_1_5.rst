r08: release 1.5 from a clean clone
===================================

Commit aa9c0fb, whose sources, settings and views are those of release
1.5, was cloned afresh into a folder of the machine's cache with
``build/`` empty, and ``make -j4 all`` built both levels of both grades
and their hand-off views at the make files' thread counts. It exited 0
after 1,930 s (32.2 minutes). The clone was then moved to bc4a131, the
release commit, which adds the sign-off rows of the 20 GBd levels, their
replication record and the run records; no input of a build stage
changed, and no stage ran again. On that checkout:

* ``signoff run signoff/eq_tile_g20.toml --release -j 12``, in 37 minutes;
* ``signoff run signoff/blackthorn_g20.toml --release -j 12``, which reads
  the tile's run for its ``levels`` check, in 59 minutes;
* ``make checks-layout GRADE=g20``, in 2.4 minutes;
* ``make tile-spare-reach-test top-spare-reach-test``, after the rest.

``make signoff`` itself was not run on this clone. The 18 GBd levels were
not signed off again: their layouts are release 1.3's, byte for byte, and
their verdicts are those of run r07.

SHA-256 of the layouts, equal in the clone and in the project's build of
runs g04 and g05 (20 GBd), and equal to runs r06 and r07 (18 GBd)::

    eq_tile         6_final.def  ce25bf0ed0b8e5974d943f5a40152094a365bfdb97cb5fa86de2f4b557d5f3c7
    eq_tile         6_final.v    bd8d56ca404558d629d4d15eb3a38d43e4b9b2f45a4414b3b55d17df3f16caba
    blackthorn      6_final.def  c8d5dcbd3a7467bb151915fbbff8fd01f16e88d9c9a9b6c273248fcacc5de11f
    blackthorn      6_final.v    ab346a7a0f5c90f572979c67095d30ab148affee7d2002133ba3f8d23b36d31e
    eq_tile_g20     6_final.def  8c63e3656fcde113eacbb9311e09fe281c647ecb2e752475eede2fc07855a15c
    eq_tile_g20     6_final.v    30793b2e7d8e3d10ba9f70dc8a285ca3cf96fe3b510ee6eb06f453c08ca1f7bc
    blackthorn_g20  6_final.def  2155963be481df07e2492e6b4a97eedcb056bd4af6aa616b3adaeeb7366e9e66
    blackthorn_g20  6_final.v    37b05997c2fa1119ff92e60ac3859bd251de5d0bbdd4fc476fdddb901fba20b1

The project's build of g05 ran the top's stages on 8 threads and the
clone on 4, with the router on 8 in both. The two hand-off folders' LEFs
are equal byte for byte.

Verdicts of the release runs::

    SIGNOFF PASS eq_tile_g20: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS blackthorn_g20: 31 passed; not applicable: lock, frozen, antenna

with the figures of runs g04 and g05::

    figures: bench_throughput_gbps=7.5 bench_latency_cycles=4 bench_cycles=19483 synth_cells=7896 die_area_um2=2430.7 core_area_um2=2325.3 cell_area_um2=1449.5 wire_length_um=39713 power_mw=4.7095 period_ns=0.8 setup_slack_ns=0.014485 hold_slack_ns=0.005059 timed_endpoints=3522 exceptions=2 excepted_endpoints=0
    figures: bench_throughput_gbps=120 bench_latency_cycles=5 bench_aligned_swaps=80 bench_cycles=10578 synth_cells=21125 die_area_um2=71646 core_area_um2=71646 cell_area_um2=8146 wire_length_um=1.0006e+06 power_mw=116.11 period_ns=0.8 setup_slack_ns=0.010049 hold_slack_ns=0.009303 timed_endpoints=74518 exceptions=15 excepted_endpoints=30782 max_delays_ns=12.8

Every other check passed, ``record`` (17 and 19 items against the rows of
g04 and g05), the top's ``rebuilt`` (the abstract equal to
``views/blackthorn.lef``, the models to ``views/g20``), its ``levels`` and
the planted faults (tile 1 of 1, top 4 of 4) included. ``lock`` is not
applicable in a clone in the cache; in the project's tree it passed at
both levels (runs g04 and g05). The three sign-off runs took 5,925 s with
the own checks.

The own checks::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 16 captures
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 16 captures
    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    BALANCE PASS: spread 11.2 ps over 5 stages
    METRICS PASS: SLVT within 35% at both levels, bench latency within 14 cycles
    REPLICATION PASS: both builds make the same 3216 copies
    REPLICATION PASS: both builds make the same 3216 copies
    SPARE-REACH-TEST PASS: the tile's check fails on reach_coefficients
    SPARE-REACH-TEST PASS: the top's check fails on reach_engine reach_swap

The second replication line compares the build with the committed
``runs/replication_g20.tsv``. The spare reach tests ran each floorplan
check with the 20 GBd bound (from ``flow/*/settings_g20.tcl``, which
release 1.5 changed) on release 1.3's layouts, where the reach is missed,
and passed because each check failed on the reach and on nothing else.
The CI run ci15 ran beside the top's sign-off.
