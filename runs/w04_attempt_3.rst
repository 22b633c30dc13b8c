w04: attempt 3, the tile's synthesis priced by power (M4), buffers down (M5)
============================================================================

Attempt 3 adds two measures to attempt 2. M4 synthesizes the tile with a
price on power (weight 0.2) by the workload's activity at its ports, in
release 1.0's fixed outline (review P1). M5 lets the power recovery also
take the top's repair buffers one size down where their slack allows. So
that each could be judged alone, attempt 3b is attempt 3 without M5; both
went from the same placed and repaired top to the final database. Attempt 3
also leaves synchronizer stages out of the recovery (review P4).

::

    tile, M4      figures: power_mw=4.0817
    attempt 3     figures: power_mw=34.419
    attempt 3b    figures: power_mw=34.274

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2
     - attempt 3
     - attempt 3b
     - prediction
   * - tile, mW
     - 4.1715
     - 4.0817
     - 4.0817
     - 4.0815
   * - total with tiles, mW
     - 99.128
     - 99.726
     - 99.581
     - 
   * - top's own cells, mW
     - 32.384
     - 34.419
     - 34.274
     - 
   * - clock, mW
     - 5.207
     - 5.832
     - 5.840
     - 
   * - distribution copies, mW
     - 19.871
     - 21.047
     - 20.907
     - 
   * - sample capture, mW
     - 3.440
     - 3.618
     - 3.610
     - 
   * - RLS engine, mW
     - 2.690
     - 2.704
     - 2.707
     - 
   * - copies SDFHx4 in SLVT
     - 15
     - 120
     - 120
     - 
   * - repair buffers
     - -
     - 11,734
     - 12,115
     - 
   * - setup WNS at SS, ps (flow)
     - +28.7
     - +33.9
     - +30.0
     - 
   * - hold WNS at FF, ps (flow)
     - +10.1
     - +10.1
     - +10.2
     - 
   * - SLVT share (top)
     - 26.0%
     - 28.2%
     - 26.1%
     - 
   * - cells (top, no fill or taps)
     - 39,836
     - 41,287
     - 41,672
     - 
   * - cell area, um2
     - 7,839.5
     - 8,016.7
     - 8,043.4
     - 
   * - wire length, um (router)
     - 1,002,456
     - 1,006,726
     - 1,008,873
     - 

M4 did what was predicted in the tile: -0.090 mW a tile, -1.44 mW for
sixteen, with the core planned to 58.3% and setup +20.3 ps at SS in the
tile's own report. M5 gave -0.145 mW against a prediction of -0.5; setup
repair put buffers back and took the SLVT share from 26.1% to 28.2%, so
it was dropped.

At the top, attempts 3 and 3b drew 1.9 mW more than attempt 2, 0.63 mW of
it in the clock tree and 1.04 mW in the copies, of which 105 more were
left in SLVT at x4. The tile's clock latency (150.9 ps against 150.8) and
the top's mean latency (373 ps against 378) hardly moved, so this is the
spread of the top's layout between two synthesized netlists of the top,
not an effect of the tile: the tile's new timing views change the top's
synthesis, and with it placement, the clock tree and the recovery. The
base build and release 1.1's ECO differed by 0.41 mW in the clock alone
for the same reason (run w02).

Attempt 3b's configuration (M1 with P4, M2, M4) was built again from the
sources at 983c38f and gave the same top and tile, byte for byte. Its
tile's abstract, however, has its pins in other places than release 1.0's
tile: the layout places the tile's pins by its netlist, and the
power-weighted netlist moved them. The specification's pins hold at both
levels, so M4 was taken back (958bc16, 73bcebe), and release 1.2 is
attempt 2's configuration with the fix of P4: M1 and M2 on release 1.1's
tile, which the build gives byte for byte. Its sign-off run is s04
(``runs/s04_signoff_1_2.rst``).
