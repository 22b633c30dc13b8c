g04: the 20 GBd tile at the specification's 58% utilization
============================================================

The floorplan target of the 20 GBd tile had been raised to 59% in
d24c043, after the first g20 build failed the floorplan check at 58%
(run g02). The specification sizes the tile at 58% (Floorplan), and
requirement 6 asks for it. This run restores the target and meets it in
the fixed outline of 179 rows of 891 sites.

The check at 58% on the netlist synthesized at 800 ps
------------------------------------------------------

At 576e45e with ``flow/eq_tile/settings_g20.tcl`` no longer setting a
target (so the tile's 58% of ``flow/eq_tile/common.tcl`` holds),
``make tile-check GRADE=g20`` from empty::

    check: planned      FAIL  59.0% of the core planned, target 58%
    check: placed       pass  57.5% of the core placed (1335.9 of 2325.3 um2)

The check passes a plan within 0.5 points of its target, so the netlist
may hold at most 1,152 um2 of cells (with the scan flops' extra area and
the 12% growth after scan that the floorplan counts). Synthesized at
800 ps it held 1,163.1 um2 (8,045 cells).

Attempts in synthesis
---------------------

Each was one synthesis of the tile at 800 ps in a scratch folder, with
only the setting named changed, judged by its area against 1,152 um2:

================================== ============ ======= ===== ============================
attempt                            area (um2)   cells   SLVT  result
================================== ============ ======= ===== ============================
as built (medium effort)           1,163.1      8,045   10.2% 59.0%, fails
two higher synthesis efforts       1,163.1      8,045   10.2% the same netlist, kept as
                                                              the better one
no placement derate (5% to 0)      1,161.6      8,040   6.4%  fails; worst estimate -60.8 ps
area goal                          1,158.8      7,951   9.8%  fails
no power weight (0.2 to 0)         1,156.6      8,020   18.5% fails, and prices no power
18 GBd constraints (888 ps)        1,147.3      7,896   3.8%  58.3%, passes
================================== ============ ======= ===== ============================

The last is the 18 GBd tile's netlist itself, byte for byte (SHA-256 of
``synth.v`` 9f7f3f28...). Run g01 had timed that netlist's release 1.3
layout at 800 ps and found every tile stage closing on thresholds alone,
so commit 709ead5 synthesizes both grades' tiles from the 18 GBd
constraints and lets the 20 GBd layout repair the netlist at 800 ps by the
threshold swap and sizing. Nothing of the 18 GBd grade changes: its
stamps and commands are the same, and its tile rebuilt in this build to
the SHA-256 of release 1.4 (6_final.def ce25bf0e..., 6_final.v
bd8d56ca...).

Layout
------

``make tile-all GRADE=g20`` at 709ead5, 4 threads, 55 s from synthesis
to the views::

    check: planned      pass  58.3% of the core planned, target 58%
    check: placed       pass  57.6% of the core placed (1338.8 of 2325.3 um2)

============================ ========== ========== ========== ==========
figure (flow, SS unless FF)  4_2        5_1        6_final    g02 final
============================ ========== ========== ========== ==========
setup WNS (ps)               +9.9       +6.2       +3.6       +6.7
``ffe_a`` / ``ffe_b``        +14.4/20.9 +9.1/10.3  +16.1/10.8 +7.9/29.5
``mix`` / ``slice``          +21.6/23.3 +13.4/10.0 +20.0/12.1 +19.8/28.7
hold WNS at FF (ps)                                +6.2       -1.4
cells, taps aside            10,571     10,618     10,618     10,547
utilization                  62.4%      62.9%      62.9%      63.0%
SLVT                         17.7%      17.6%      17.6%      19.0%
============================ ========== ========== ========== ==========

The threshold swap behind the tree moved 270 cells to SLVT (worst -28.3 ps
at its start), and at global route none. The worst path at the end is a
decision output (``slice_dec`` of tributary 1 to ``dec_data[3]``) against
its 135 ps budget. Global routing left one gcell edge over its adjusted
capacity by one track (g02: four), and detailed routing ended with no
violation. The spare clusters are eight (248 cells): the reach held by the
floorplan check is 8.4 um (slicer), 2.5 um (line) and 22.3 um
(coefficients) against 25 um. ``line_0`` and ``slicer_0`` lie 7.7 um
apart, under the 10 um spacing, since every register of the line group
lies within 10 um of ``slicer_0``; their outlines don't overlap.

Sign-off
--------

``signoff run signoff/eq_tile_g20.toml -j 4 --record`` on this build, in
23 minutes::

    SIGNOFF PASS eq_tile_g20: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    figures: ... synth_cells=7896 cell_area_um2=1449.5 wire_length_um=39713 power_mw=4.7095 period_ns=0.8 setup_slack_ns=0.014485 hold_slack_ns=0.005059 ...

against g02's +20.1 ps setup, +3.7 ps hold and 4.798 mW. ``--record``
wrote the level's rows of ``runs/signoff.csv`` anew. A first run without
it was stopped after ten minutes, since its ``record`` check compares with
the rows of g02.
