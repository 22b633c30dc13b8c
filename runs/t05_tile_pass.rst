t05: the tile signed off
========================

With the directed mutant checks in the bench (commit 10ecfa3) the tile's
whole run caught 29 of 30 mutants. The survivor keeps the reset of
``ffe_a_swap`` away; in the full design the top clears ``swap`` on the
edge on which the tile reset falls, so no output of the design can show
it, and only a bench of the tile alone could. The pending row for mutants
was removed, and the next whole run passed::

    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        15 of 15 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The excerpt is in signoff/reports/eq_tile.txt and the figures in
runs/signoff.csv.
