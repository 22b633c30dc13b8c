Runs
====

One row per run that reached a stage worth recording. WNS and TNS are setup
at the slow corner (SS, 5% derates, 27 ps uncertainty), hold is the worst
hold slack over SS and FF, both in ps. Overflow is global-routing overflow,
DRC the router's violations after detailed routing. Area is the standard
cell area in um2. A dash means the stage did not produce the figure. Each
run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - t01
     - 88aa211
     - eq_tile
     - synthesis at 7, 9, 11 taps
     - -
     - -
     - -
     - -
     - -
     - 829 / 927 / 1,023
     - :doc:`t01_ffe_taps`
   * - t02
     - b9663a7
     - eq_tile, 9 taps
     - placement
     - -4.9, then +29.0
     - 0
     - -
     - -
     - -
     - 1,031
     - :doc:`t02_tile_placement`
   * - t03
     - fc195c2
     - eq_tile, 11 taps
     - GDS and views
     - +18.4 (flow), +27.1 (sign-off)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 1,130 (placed), 60.8% utilization
     - :doc:`t03_tile_routed`
   * - p01
     - b9663a7
     - blackthorn
     - placement and replication
     - -183 before replication, +28.5 after
     - 0
     - +21.4 (ideal clocks)
     - -
     - -
     - channels 32.2% utilized
     - :doc:`p01_top_placement`
   * - t04
     - 8aa7215
     - eq_tile, 11 taps
     - whole sign-off
     - +26.8
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 1,401
     - :doc:`t04_tile_signoff`
   * - m01
     - af3b106
     - both
     - mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m01_mutants`
   * - t05
     - 10ecfa3
     - eq_tile, 11 taps
     - whole sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 1,401
     - :doc:`t05_tile_pass`
   * - p02
     - layout of 02:38
     - blackthorn
     - GDS; sign-off of timing, layout, decks, logic
     - +22.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 7,937; SLVT 30.4%
     - :doc:`p02_top_routed`
   * - ci01
     - 10ecfa3
     - both
     - CI on a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci01_clean_clone`
   * - p03
     - f5bf28f
     - blackthorn
     - GDS; sign-off of timing, layout, decks, logic passes
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 8,237; SLVT 30.5%
     - :doc:`p03_top_layout_pass`
   * - p04
     - f5bf28f
     - blackthorn
     - whole sign-off, SIGNOFF PASS
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,984
     - :doc:`p04_top_signoff`
   * - c01
     - b329276
     - both
     - own checks on bad inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c01_checks`
   * - c02
     - 5282e85
     - both
     - scan shift and capture on the routed netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c02_scan_capture`
   * - x01
     - beb63fa
     - blackthorn
     - tree, repair, global route on 4 and 6 threads
     - +31.0 (global route)
     - 0
     - +10.0 (FF)
     - 0
     - -
     - 43,756 cells
     - :doc:`x01_thread_counts`
   * - ci02
     - 0070b10
     - both
     - CI with the top's floorplan on a placed tile
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci02_top_floorplan`
   * - s01
     - beb63fa, fe69cf1
     - both
     - clean build, whole sign-off
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,984; tile 1,401
     - :doc:`s01_clean_build`
   * - s02
     - e562994
     - both
     - whole sign-off with the new benches, SIGNOFF PASS
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,984; tile 1,401
     - :doc:`s02_new_benches`
   * - ci03
     - 8626702
     - both
     - CI on a clean clone, 17.6 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci03_clean_clone`
   * - r01
     - 8626702
     - both
     - release 1.0 from a clean checkout, SIGNOFF PASS and release PASS at both levels
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,984; tile 1,401
     - :doc:`r01_release`
   * - m02
     - after 1.0
     - blackthorn
     - mutants of the top, survivor 28 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m02_rls_mutants`
   * - c03
     - 4041be8
     - blackthorn
     - four-state reset with a strict clock gate model, bank fault caught
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c03_xcheck_strict`
   * - r02
     - 84ae258
     - both
     - clean rebuild after 1.0, SIGNOFF PASS and release PASS at both levels, same layout
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,984; tile 1,401
     - :doc:`r02_head_rebuild`
   * - ci04
     - de7f60e
     - both
     - CI on a clean clone with the four-state reset checks, 14.6 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci04_clean_clone`
   * - s03
     - b11f325
     - both
     - ``make signoff`` alone from a fresh clone, SIGNOFF PASS at both levels, release 1.0's layout (hashes)
     - +23.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,984; tile 1,401
     - :doc:`s03_signoff_alone`
   * - e01
     - 7f6b1dd
     - blackthorn, ECO eco1
     - functional ECO (CLIPPED, ID 0x42540002) on the routed 1.0 top, 40 cells added, 7 removed, none moved, 175 nets rerouted; sign-off all but ``levels`` (no tile run yet), then power, IR and levels again after the tile's run
     - +22.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,987
     - :doc:`e01_eco1`
   * - ci05
     - 7f6b1dd
     - both, ECO
     - CI on a clean clone with the ECO configuration's function checks, 21.3 minutes beside other runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci05_clean_clone`
   * - r03
     - ef8b451
     - both, ECO
     - release 1.1: ``make signoff`` from a clean checkout, SIGNOFF PASS at eq_tile, blackthorn and blackthorn_eco1, own checks on both tops, then the release run on the ECO, PASS
     - +22.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,987
     - :doc:`r03_release_1_1`
   * - w01
     - ef8b451
     - both, ECO
     - release 1.1's power by unit: power checks alone on the rebuilt tile and ECO top, 102.762 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`w01_power_1_1`
   * - w02
     - 2d3746d and M1 as in 983c38f
     - blackthorn
     - attempt 1 (power recovery by slack, M1) to the final database and the power check: top's own 33.43 mW, 100.17 with tiles
     - +33.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 8,119
     - :doc:`w02_attempt_1`
   * - w03
     - w02 and M2 as in 4e5e204, 35ec236
     - blackthorn
     - attempt 2 (M1 and inferred clock gates, M2): 32.38 mW, 99.13 with tiles
     - +28.7
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 7,839
     - :doc:`w03_attempt_2`
   * - w04
     - w03, M4 (dadfda4), M5; 3b rebuilt at 983c38f
     - both
     - attempts 3 and 3b (power-weighted tile M4, buffers down M5): 99.73 and 99.58 mW; M5 dropped, M4 taken back as it moved the tile's pins
     - +30.0
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 8,043
     - :doc:`w04_attempt_3`
   * - e02
     - b0fb4e4
     - blackthorn
     - the ECO stage on release 1.2's routed top with a trial patch: 3 cells added, none moved, 0 violations
     - +27.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - -
     - :doc:`e02_eco_trial`
   * - s04
     - 73bcebe, views a6ae4a6
     - both
     - release 1.2's build in an empty folder, sign-off of both levels (the top with ``--record``) and the own checks: SIGNOFF OPEN at both levels on the power goals only, 98.94 mW
     - +25.7
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 7,564
     - :doc:`s04_signoff_1_2`
   * - ci06
     - 4fe013f
     - both
     - CI on a clean clone, 24.2 minutes beside s04
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci06_clean_clone`
   * - r04
     - 15975ce
     - both
     - release 1.2 from a clean checkout: ``make -j2 signoff`` (54 minutes; SIGNOFF OPEN at both levels on the power goals, own checks passing, layouts equal to s04's), then ``--release`` at both levels: SIGNOFF FAIL on the same goals only
     - +25.7
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 7,564
     - :doc:`r04_release_1_2_clean`
   * - ci07
     - 277d4b6
     - both
     - CI on a clean clone, alone on the machine: 18.3 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci07_clean_clone`
   * - c04
     - 82c1e5c
     - both
     - four-state reset check with a third clock gate model that opens on some unknown edges (seeds 1 to 3): passes on the RTL, fails on the planted bank fault
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c04_xcheck_mixed`
   * - ci08
     - 355aa7f
     - both
     - CI on a clean clone, beside formal runs of the engine: 20.0 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci08_clean_clone`
   * - c05
     - 28a1c4e
     - blackthorn
     - formal checks of the RLS engine: the top's surviving mutant 110 changes no output (control proof, cover, next-state proofs); each part fails on its planted change
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c05_formal_engine`
   * - c06
     - f2eb324
     - both
     - four-state reset check with the mixed clock gate model at 32 seeds (1 to 32, 20.7 s with the faults): passes on the RTL; the planted bank fault fails with seeds 1 to 35
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c06_xcheck_seeds`
   * - ci09
     - 28a1c4e
     - both
     - CI on a clean clone with the formal checks: 20.4 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci09_clean_clone`
   * - c08
     - 37cd54a
     - both
     - scan capture with sixteen cycles at each level on release 1.2's routed netlists: SCAN PASS; 254 of the top's 399 clock gates seen in both states (204 with four)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c08_scan_captures`
   * - ci10
     - 668bacb
     - both
     - CI on a clean clone beside scan and formal runs: 24.1 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci10_clean_clone`
   * - c07
     - 6415299
     - blackthorn
     - formal control proof with R12 and no grant in the swap window; each of its four assertions fails on its own planted change; ``make checks`` passes on release 1.2's build
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c07_formal_r12_window`
   * - ci11
     - 6415299
     - both
     - CI on a clean clone with the formal checks, 32 reset seeds and a fault for each formal assertion: 21.4 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci11_clean_clone`
   * - r05
     - ea8667d
     - both
     - ``make -j2 signoff`` from a clean checkout with the new own checks (60.7 minutes): SIGNOFF OPEN at both levels on the power goals only, every own check passing (formal, 32 reset seeds, 16 scan captures), layouts equal to r04's
     - +25.7
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 7,564
     - :doc:`r05_clean_signoff`
   * - ci12
     - 092c579
     - both
     - CI on a clean clone, alone on the machine: 19.4 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci12_clean_clone`
   * - w05
     - 4350855 with M4 restored
     - both
     - the power-weighted tile (M4) on the pin plan: its abstract equals 1.2's, tile 4.091 mW, top 98.746 mW, every target holding but the rebuilt views; M4 kept
     - +28.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 7,676
     - :doc:`w05_m4_pin_plan`
   * - s05
     - 13683f7, views 0fa05ee
     - both
     - release 1.3's build with spare cells (30 clusters at the top, 6 a tile), sign-off of both levels with ``--record`` and the own checks: SIGNOFF OPEN on 1.2's power goals only, 97.48 mW
     - +31.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 7,695
     - :doc:`s05_signoff_1_3`
   * - e03
     - 8abde48
     - blackthorn
     - metal-only ECO of a trial change on 1.3's top: 11 spares used, 0 cells added, removed or moved, ``frozen`` passes, SIGNOFF OPEN on 1.2's power goal
     - +34.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 7,695
     - :doc:`e03_metal_trial`
   * - ci13
     - 58b4ebb
     - both
     - CI on a clean clone beside the release run r06: 24.4 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci13_clean_clone`
   * - r06
     - 8abde48
     - both
     - release 1.3 from a clean checkout: ``make -j2 signoff`` (68.2 minutes) SIGNOFF OPEN at both levels on 1.2's power goals only, every own check passing, layouts equal to s05's; ``--release`` SIGNOFF FAIL on the same goals only
     - +31.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 7,695
     - :doc:`r06_release_1_3`
   * - g01
     - 29538e4
     - both
     - release 1.3's routed netlists timed flat at 800 ps before and after a threshold swap to 35% SLVT: every tile stage and the engine close, the ``adc_`` and ``fec_`` port paths do not (-52.0, -32.3)
     - -52.0
     - -14,958
     - +1.6 (FF)
     - -
     - -
     - -
     - :doc:`g01_trial_800ps`
   * - g02
     - 1d5ec31
     - eq_tile_g20
     - the 20 GBd tile routed, two decision budgets: 120 ps missed by 5.1 ps, 135 ps closed
     - +6.7
     - 0
     - +3.7 (FF, sign-off; -1.4 in the flow on ``scan_en``)
     - 4 edges, free tracks
     - 0
     - 1,452.9
     - :doc:`g02_tile_g20`
   * - g03
     - ff39fd0
     - both (20 GBd)
     - the 20 GBd top routed at 800 ps; sign-off of both g20 levels (tile SIGNOFF PASS with ``--record``, top every check but ``levels``); own checks pass
     - +3.6
     - 0
     - +9.3 (FF)
     - 11 edges, free tracks
     - 0
     - 8,068.2
     - :doc:`g03_top_g20`
   * - r07
     - 4999c4a
     - all four
     - release 1.4 from a clean checkout: ``make -j4 signoff`` (95.7 minutes) SIGNOFF PASS at both 20 GBd levels, SIGNOFF OPEN at both 18 GBd levels on release 1.2's power goals only, every own check passing, layouts equal to r06's and g03's; ``--release`` SIGNOFF PASS on both 20 GBd levels
     - +3.6 (20 GBd), +31.7 (18 GBd)
     - 0
     - +9.3 (FF)
     - 11 edges, free tracks
     - 0
     - 8,068.2
     - :doc:`r07_release_1_4`
   * - ci14
     - d76f8f7
     - all four
     - CI on a clean clone alone on the machine, with the 20 GBd early checks: 16.4 minutes, exit 0 (a first attempt at 53e5b6b failed on lock-only runs)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci14_clean_clone`
   * - g04
     - 709ead5
     - eq_tile_g20
     - the 20 GBd tile at the specification's 58%: the floorplan check fails at 59.0% on the 800 ps netlist; four synthesis settings at 800 ps stay above 58.5%; the 888 ps netlist plans 58.3%, laid out at 800 ps and SIGNOFF PASS with ``--record``
     - +14.5
     - 0
     - +5.1 (FF)
     - 1 edge, free tracks
     - 0
     - 1,449.5
     - :doc:`g04_tile_g20_58`
   * - g05
     - 709ead5, 8821051
     - blackthorn_g20
     - the 20 GBd top on the g04 tile: a1 fails the final check at 36.5% SLVT; a2 bounds the share at 33% at global route, routed at +13.1 ps, SIGNOFF PASS with ``--record``; own checks pass
     - +10.0
     - 0
     - +9.3 (FF)
     - 9 edges, free tracks
     - 0
     - 8,146.0
     - :doc:`g05_top_g20_58`
   * - r08
     - aa9c0fb, bc4a131
     - all four
     - release 1.5 on a clean clone: ``make -j4 all`` (32.2 minutes) rebuilt the 18 GBd layouts of r07 and the 20 GBd layouts of g04 and g05 byte for byte; ``signoff run --release`` SIGNOFF PASS at both 20 GBd levels; ``make checks-layout GRADE=g20`` and the spare reach tests pass
     - +10.0 (20 GBd)
     - 0
     - +9.3 (FF)
     - 9 edges, free tracks
     - 0
     - 8,146.0
     - :doc:`r08_release_1_5`
   * - ci15
     - 5d6f43f
     - all four
     - CI on a clean clone of release 1.5's sources, beside the sign-off of r08: 24.7 minutes, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci15_clean_clone`
