w03: attempt 2, clock gates for registers that hold (M2)
=========================================================

Attempt 2 adds measure M2 to attempt 1: synthesis turns the enables of
registers in the RLS engine, the register file and core control into clock
gates (``ICGx1``), and the top's scan step moves each inferred gate's test
pin from its tie cell to ``scan_en``. The tile is unchanged. The review of
the plan (P3) had corrected the prediction to -1.0 mW; measured -1.04 mW.

::

    scan: 10025 flops swapped, 12 synchronizer flops kept plain, 287 clock gates on scan_en (238 from synthesis)
    attempt 2 figures: power_mw=32.384

Synthesis made 238 gates for 1,153 bits, of which 80 on ``core_clk`` for
451 engine bits and 158 on ``hclk`` for 702 register-file bits. Core
control got none. The engine's ``w`` and ``s`` keep their multiplexers,
because their enable reads a crossing under a timing exception. The
registers lost their hold multiplexers, and the top has 3,468 fewer cells.

.. list-table::
   :header-rows: 1

   * - figure
     - base build
     - attempt 1
     - attempt 2
     - change from 1
   * - total with tiles, mW
     - 103.164
     - 100.170
     - 99.128
     - -1.042
   * - top's own cells, mW
     - 36.420
     - 33.426
     - 32.384
     - -1.042
   * - internal, mW
     - 20.751
     - 18.230
     - 17.225
     - -1.005
   * - switching, mW
     - 15.401
     - 15.036
     - 15.004
     - -0.032
   * - leakage, mW
     - 0.267
     - 0.160
     - 0.155
     - -0.005
   * - clock, mW
     - 5.034
     - 4.967
     - 5.193
     - +0.226
   * - sequential, mW
     - 14.501
     - 12.353
     - 11.459
     - -0.894
   * - combinational, mW
     - 16.884
     - 16.106
     - 15.732
     - -0.374
   * - RLS engine, mW
     - 3.324
     - 3.247
     - 2.690
     - -0.557
   * - register file, mW
     - 0.492
     - 0.489
     - 0.110
     - -0.379
   * - distribution copies, mW
     - 22.987
     - 20.243
     - 19.871
     - -0.372
   * - setup WNS at SS, ps (flow)
     - +33.7
     - +33.2
     - +28.7
     - 
   * - TNS at SS, ps (flow)
     - 0
     - 0
     - 0
     - 
   * - hold WNS at FF, ps (flow)
     - +10.1
     - +10.1
     - +10.1
     - 
   * - core_clk skew, ps (flow, SS)
     - -
     - 25.2
     - 28.6
     - 
   * - port registers within, ps
     - -
     - 13.4
     - 13.1
     - 
   * - SLVT share (top)
     - 30.6%
     - 24.7%
     - 26.0%
     - 
   * - cells (top, no fill or taps)
     - 43,666
     - 43,304
     - 39,836
     - 
   * - cell area, um2
     - 8,299.2
     - 8,119.4
     - 7,839.5
     - 
   * - wire length, um (router)
     - 1,008,125
     - 1,005,878
     - 1,002,456
     - 

The gates count as clock power, which rose by 0.23 mW, against 0.89 mW
less in the registers. The distribution copies moved by -0.37 mW, which
the gates do not touch: that part is the difference between two layouts
of the same recovery, not a saving of M2. As in attempt 1, the totals add
sixteen tiles at 4.1715 mW, and timing is the flow's own report. The goal
of 92.5 mW is missed by 6.6 mW.
