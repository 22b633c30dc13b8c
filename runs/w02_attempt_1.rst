w02: attempt 1, power recovery by slack (M1)
============================================

Attempt 1 adds measure M1 to the base build of the sources at 2d3746d
(release 1.1's function, the tile as in release 1.1): after the global
route's repairs, cells of the top whose setup slack is over 50 ps on every
pin go from SLVT to LVT and registers from x2-x4 to x1, and setup and hold
repair run again. The tile is unchanged. Both tops went to the final
database with the pinned thread counts, and sign-off's power check ran on
each (``signoff run signoff/blackthorn.toml --only power``).

The tile's own run was a power check alone, which the top's power check
does not read, so these top figures hold the top's cells only. The totals
add sixteen times the tile's 4.1715 mW.

::

    base      figures: power_mw=36.42
    attempt 1 figures: power_mw=33.426

The recovery moved 11,423 cells to LVT and 794 registers to x1 on the
global route; setup repair took some back. Prediction -2.5 mW, measured
-2.99 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (ECO)
     - base build
     - attempt 1
     - change from base
   * - total with tiles, mW
     - 102.762
     - 103.164
     - 100.170
     - -2.994
   * - top's own cells, mW
     - 36.018
     - 36.420
     - 33.426
     - -2.994
   * - internal, mW
     - 20.330
     - 20.751
     - 18.230
     - -2.521
   * - switching, mW
     - 15.431
     - 15.401
     - 15.036
     - -0.365
   * - leakage, mW
     - 0.257
     - 0.267
     - 0.160
     - -0.107
   * - clock, mW
     - 4.626
     - 5.034
     - 4.967
     - -0.067
   * - sequential, mW
     - 14.548
     - 14.501
     - 12.353
     - -2.148
   * - combinational, mW
     - 16.844
     - 16.884
     - 16.106
     - -0.778
   * - distribution copies, mW
     - 22.910
     - 22.987
     - 20.243
     - -2.744
   * - sample capture, mW
     - 3.573
     - 3.488
     - 3.406
     - -0.082
   * - RLS engine, mW
     - 3.328
     - 3.324
     - 3.247
     - -0.077
   * - setup WNS at SS, ps (flow)
     - -
     - +33.7
     - +33.2
     - 
   * - TNS at SS, ps (flow)
     - -
     - 0
     - 0
     - 
   * - hold WNS at FF, ps (flow)
     - -
     - +10.1
     - +10.1
     - 
   * - SLVT share (top)
     - 30.5%
     - 30.6%
     - 24.7%
     - 
   * - cells (top, no fill or taps)
     - 43,832
     - 43,666
     - 43,304
     - 
   * - cell area, um2
     - -
     - 8,299.2
     - 8,119.4
     - 
   * - wire length, um (router)
     - -
     - 1,008,125
     - 1,005,878
     - 

Timing is the flow's own report of the final database (``reports/
6_final_SS.slack.txt`` and ``6_final_FF.slack.txt``); sign-off timing was
not run on this attempt. The base build's clock draws 0.41 mW more than
release 1.1's ECO database: its tree has 611 ``BUFx12`` and 91 ``BUFx16f``
where 1.1's had 370 and 48, from the same scripts on a netlist that holds
1.1's flop in place of an ECO.

Most of the saving is in the copies' registers, whose internal power fell
from 13.23 to 10.80 mW. The goal of 92.5 mW is missed by 7.7 mW.
