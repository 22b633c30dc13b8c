w01: release 1.1's power by unit
================================

Release 1.1 was rebuilt from a clean checkout of ef8b451 (``make
signoff-tile``, the top, then ``make eco-all``) and sign-off's power check
was run on its own on the tile and on the ECO's top (``signoff run
signoff/eq_tile.toml --only power`` and ``signoff run
signoff/blackthorn_eco1.toml --only power``). Both gave release 1.1's
recorded figures, 4.1715 and 102.762 mW. The other checks of those
configurations were not run here; r03 ran them.

::

    PASS  power        4 of 4 items passed, 837 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each eq_tile counts with the 4.172 mW of its own run
    figures: power_mw=102.76

================== ======== ========
figure, mW         top      tile
================== ======== ========
total              102.762  4.1715
internal           20.330   2.2015
switching          15.431   1.9595
leakage            0.257    0.0105
clock              4.626    0.3491
sequential         14.548   0.9827
combinational      16.844   2.8397
tiles (macro)      66.744   -
================== ======== ========

``scripts/power_units.py`` read each run's ``power/instances.tsv`` and
``layout/final.v`` with the unit files ``tests/cases/power_units_*.tsv``.
The tables by unit are in ``doc/implementation.rst`` (Release 1.2: power
recovery). The script failed, as it must, on a unit file without the RLS
engine's line (``POWER-UNITS FAIL: 1221 errors``, exit 1).

What the numbers show
---------------------

The tiles are 65% of the total and their datapaths (FFE and inverse) 78%
of a tile. The top's own 36.02 mW is mostly the sample distribution:
22.91 mW in the copies and the trees that feed them, 3.57 in the capture
registers. Among the copies, the cell type matters more than the wire:

======================= ====== ================ ===============
copy register           count  internal, uW     switching, uW
======================= ====== ================ ===============
SDFHx1, SLVT            2,520  2.49             0.32
SDFHx1, LVT             142    1.91             0.27
SDFHx4, SLVT            508    4.60             0.34
======================= ====== ================ ===============

The distribution's 12,496 repair buffers draw 12.64 mW, 8.95 of it in the
nets they drive. Sample 0 of component 0, bit 5, runs from its pin through
its multiplexer and four buffers to its six registers in tiles 0 to 4 and
the capture, 340 um of wire, as a chain along the tiles' snake order.

The RLS engine captures a word every 64 cycles once it is on, and an
update keeps it busy 57 to 61 cycles, so its operand registers idle about a
tenth of the time.

Probes on the base build
------------------------

Before the plan was written, two ideas were tried on the global-route
database of the base build (the sources at 576ddfa), without a layout run
to the end or a power measurement:

* threshold recovery by slack at the top: from 13,364 SLVT cells and 625
  x4 registers, moves above 30, 40, 50 and 80 ps of slack all ended, after
  setup repair, with 8,677 to 9,399 SLVT cells and 10 to 200 x4
  registers, with setup slack 31 to 39 ps and hold 10 ps;
* the same in the tile: 866 SLVT cells became 881, so it was not planned.

The smaller clock buffers of the tile (measure M3) had one layout run
before the plan, and its power was measured after it: 4.2383 mW against
the base's 4.1715, with 87 clock buffers in place of 38 and a mean clock
latency of 166.4 ps against 150.8. M3 therefore costs power and was not
carried into an attempt.
