p04: the top signed off
=======================

The whole run ``signoff run signoff/blackthorn.toml`` on the routed top of
p03 (commit f5bf28f), with the tile's whole run of t05 passing beside it,
ended SIGNOFF PASS::

    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants, coverage, gatesim, bench
    PASS  ir           2 of 2 items passed (2.03%, limit 2.5%)
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS blackthorn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpt is in signoff/reports/blackthorn.txt and the figures in
runs/signoff.csv. The project's checks on the same layouts: flat timing
across the hierarchy passes at SS and FF, the stages lie within 17.1 ps,
the metrics pass (SLVT 8.6% in the tile and 30.5% in the top, bench
latency 5 cycles at both levels), and the scan, reset and replication
checks passed on the layouts of c01.
