Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, and again later from the same documents. Each finding below was
worked through with a concrete case, the plan was changed, and the change is
in :doc:`specification`. The last column names the test or run that covers
the finding and its present result. Bench runs are the plusargs of
``tb/blackthorn_tb.sv`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The tile reset clears the swap delay line while ``swap`` is held, so
       only the FFE bank takes the reset set and the other banks keep
       power-up values, forever with a swap period of 0.
     - high
     - Every bank loads on every edge while the tile reset is asserted; the
       shadow takes the reset set during core reset; minimum core reset
       length covers synchronizer, shadow write, tile reset copy and bank
       load.
     - four-state reset simulation (``make xcheck``); bench ``core_reset``
       (core reset at five points around a swap, first decisions
       bit-exact): pass
   * - R2
     - A staging write right after COMMIT lands while the core samples the
       staging set, so the shadow takes part of the next set and copies can
       disagree.
     - high
     - Staging writes and a second COMMIT wait until the acknowledge
       returns; four-phase handshake; commit-pending status bit.
     - bench ``staging`` (back-to-back staging writes after COMMIT at every
       eighth of the core cycle) and ``reset_sweep`` (core reset in each
       hclk cycle of a commit and of a snapshot read): pass
   * - R3
     - Nothing loads the engine's weights from a committed inverse, so a
       commit is overwritten, and from a zero start the decision-directed
       loop never starts; a commit and an engine write on one edge have no
       defined winner.
     - high
     - A commit of the inverse loads the weights and resets the factor to
       ``RLS_INIT`` times the identity; engine enable bit; the commit wins.
     - bench ``rls`` (bring-up on a rotated, PDL-impaired channel, weights
       and factor bit-exact with the model) and ``rls_review`` (commits
       swept across the engine's write): pass
   * - R4
     - With a swap period of 1 to 4 every edge lies in the swap window, so
       deferred writes never land and COMMIT hangs.
     - medium
     - Least nonzero period is the window plus one (5), a package constant;
       smaller nonzero values get ERROR.
     - bench ``swap`` (1 to 4 refused, commits in every phase of periods
       5 and 6, period 0): pass
   * - R5
     - The history has no reset, so the first word after reset uses unknown
       or stale samples in tiles 0 to 3.
     - medium
     - History cleared by core reset and advanced only on valid words.
     - bench ``core_reset`` (first words after each reset bit-exact, gaps
       in ``adc_valid``): pass
   * - R6
     - The engine's first slot can fall on an invalid word and take X or a
       symbol from invalid input.
     - medium
     - The engine captures only valid words; a slot on an invalid word
       waits for the next valid one.
     - bench ``rls`` (invalid words at capture slots): pass
   * - R7
     - A synchronized fabric reset drops the first transfer after release.
     - medium
     - ``hresetn`` is the fabric domain's synchronous reset, used directly
       and timed as an input.
     - bench ``fabric_reset`` (access in the first cycle after release):
       pass
   * - R8
     - One name for both FFE stages hid a large slack spread, and wire-only
       top stages would sit far above the tile stages.
     - high
     - Stages ``adc``, ``ffe_a``, ``ffe_b``, ``mix``, ``slice``; the FFE tree
       cut for similar depth; no wire-only stages.
     - stage-balance report from flat post-route timing (``make
       balance``): 17.1 ps, pass (run p02)
   * - R9
     - Shadow, swap, valid and reset copies reach tile flops through a port
       buffer only; a tree that balances tile pins instead of tile flops
       fails hold at FF.
     - medium
     - The top's tree is built against each tile's insertion delay; the
       tile's input budgets keep a hold margin.
     - flat timing across the hierarchy at SS and FF (``make flat``):
       pass (run p02); tile input hold at FF 49.6 ps or more
   * - R10
     - Rows in the channels are shorter than the stock tap rule handles, so
       cells there would have no well tap.
     - medium
     - The floorplan script places a tap at both ends of every row segment.
     - ``signoff run --early``; placement check of the routed top (taps):
       pass; floorplan check: pass
   * - R11
     - ASAP7's scan flops have no reset pin, so asynchronously reset flops
       would leave full scan.
     - medium
     - Asynchronous assertion only inside ``reset_sync``; synchronous clears
       elsewhere.
     - scan shift simulation through every chain (``make scancheck-tile``,
       ``make scancheck-top``): pass; non-scan list in the top's scan
       report
   * - R12
     - One micro-rotation per cycle with one column per cell takes up to 84
       cycles, over the 64-cycle update.
     - medium
     - Each cell runs its vectoring and its rows' rotations in lockstep,
       14 cycles a cell.
     - assertion in ``rls_engine`` (update ends within 64 cycles), active
       in every bench run; unbounded proof for the engine in its
       environment, a deferred write included (``make formal``, run c07)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A threshold change with COMMIT moved the whole staging set, so the
       inverse written at bring-up replaced the tracked one in the shadow
       and in the engine.
     - high
     - COMMIT selects groups (taps, inverse, thresholds, configuration);
       unselected groups keep their values and only an inverse commit loads
       the engine.
     - bench ``rls_review`` (threshold-only commit leaves WEIGHT
       unchanged): pass
   * - S2
     - After an inverse commit the engine trained on decisions made with
       the old inverse, and an update already running wrote results from
       the old state.
     - high
     - An inverse commit cancels the update in progress; captures wait
       until the first word computed with the committed set is in
       ``ffe_b``.
     - bench ``rls_review`` (inverse commit during an update, hold with
       swaps stopped): pass; unbounded proof that no capture follows the
       cancel on the next edge (``make formal``, run c05)
   * - S3
     - A core reset during a pending commit stalled every staging write
       with wait states for the whole reset, which can hang the bus.
     - high
     - During core reset, accesses that would wait end with ERROR and
       change nothing; the pending commit still stands.
     - bench ``core_reset`` (staging write and COMMIT during a long core
       reset end with ERROR; the pending commit lands after it): pass
   * - S4
     - With the light lost and valid high, each update only divides the
       factor by the square root of the forgetting factor, which doubles it
       every 88 updates until it wraps.
     - high
     - Updates with regressor energy under ``RLS_FLOOR`` are skipped whole;
       every factor entry saturates at 16 bits.
     - bench ``rls`` (loss of light: SKIP_COUNT counts, FACTOR unchanged;
       saturation case with a zero floor): pass
   * - S5
     - The output budget was read as including the clock insertion across
       the die, and an east-edge register would be a wire-only stage.
     - medium
     - None needed: port budgets count from the mean clock arrival at the
       port registers, so the insertion delay is not spent from the
       budget; no east-edge register is added.
     - ``fec_`` port paths beside the stage-balance report: +50.3 ps at SS
       post-route, stages within 17.1 ps (run p02); port skew in
       sign-off's clock check: pass

Closure
-------

Found while taking the design through a build from a clean checkout and
preparing the hand-off. Each row changed the design's build, tests or
checks.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top's GDS merge reads the tile's GDS, but its make rule did not
       name it, so a build from a clean checkout stopped at the merge.
     - high
     - The merge's rule depends on the tile's GDS when both flows are
       included.
     - clean builds s01 and r01: pass
   * - C2
     - The reset of the tile's swap delay line (``ffe_a_swap``) was a
       surviving mutant: the top clears ``swap`` and holds the coefficient
       pins during the tile reset, so no top output shows it.
     - medium
     - The tile has its own testbench at its ports, which drives ``swap``
       and the coefficient pins during and after the tile reset.
     - tile bench ``reset`` and ``swap``; tile mutants 30 of 30 and 20 of
       20 (run s02)
   * - C3
     - The sustained workload kept the RLS engine off, so the power and IR
       figures left out the engine.
     - medium
     - The workload runs the engine every 64 cycles at full rate and is
       still checked word for word; power and IR were signed off again.
     - bench ``workload``; sign-off power 102.8 mW, IR 2.10% (run s02)
   * - C4
     - A swap that reaches one tile an edge late could pass if the sets
       before and after it gave the same decisions in that tile.
     - high
     - The workload's commits alternate a set with its mirror image, which
       changes every decision of every tile, and each swap is judged tile
       by tile (``FIGURE aligned_swaps``).
     - bench ``workload``: 81 swaps aligned in all sixteen tiles (run s02)
   * - C5
     - The design's own hazards had no planted faults, and a bank that
       misses its reset load was listed as covered by the gate-level runs
       from random starts, which had not been tried.
     - medium
     - Four hazards are listed faults: a bank without its reset load (tile),
       a swap that reaches tile 15 an edge late, a forgetting product that
       wraps instead of saturating, and an engine write granted inside the
       swap window (top). The bank fault was also planted in each check by
       hand: both benches and the gate-level runs catch it, and the
       four-state reset check with a strict clock gate model, in which only
       a known enable passes an edge, now does too (``make xcheck-fault``).
     - sign-off faults check: tile 1 of 1, top 3 of 3 caught (run r01);
       ``make xcheck-fault`` (run c03); :doc:`verification`, Planted faults
   * - C6
     - Scan capture was not simulated, so a chain map or clock gate that
       breaks capture would pass.
     - medium
     - The scan check runs four capture cycles and compares every flop with
       the RTL from the same loaded state.
     - ``make checks`` scan at both levels (run c02)
   * - C7
     - 30,778 of 74,038 timed endpoints at the top were under an exception,
       with no account by exception.
     - low
     - ``make exceptions`` counts the endpoints of each exception;
       :doc:`implementation` gives the table and reconciles it with
       sign-off's figures.
     - ``make exceptions`` on the routed top (runs p03, s02)
   * - C8
     - CI held only the tile's placed design to the floorplan targets.
     - low
     - CI builds the top's floorplan against an abstract of the placed tile
       and checks keep-out, pin sides, tile orientation, channels and
       layers.
     - CI (run ci02)
   * - C9
     - The top's layout was not known to repeat on another thread count.
     - low
     - None needed: the stages repeat byte for byte on 4 and 6 threads (8
       for routing); the counts are pinned in the make files.
     - run x01; s01 and s02 rebuilt the signed-off layout byte for byte
   * - C10
     - The top's timing model cannot carry the reset synchronizer's cut
       hold check, so ``core_rst_n`` shows a hold miss in the model alone.
     - low
     - None in the block: :doc:`integration` tells the chip to cut that
       hold check and keep the reset's minimum length.
     - model timing against the port budgets (``make top-views-timing``)

Release 1.1 review
------------------

The CLIPPED flag of release 1.1 was reviewed as a change. Its findings keep
that review's numbers, R1 to R5, which are not those of the first review.
Each outcome below is in :doc:`specification` ("Clipped inverse") and
:doc:`interface`. Tests of the model are in ``ClippedTest`` of
``model/test_model.py``, as patched by ``eco/eco1/model.patch``, and bench
steps are those of ``rls_review`` in the ECO's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flag is one-sided. A weight held at -32768 gives ``m = -2048``,
       which ``sat12`` does not change, so a channel that needs more
       negative gain than the tiles can apply is never flagged, while the
       mirror case at +2047 is.
     - low
     - None in the design: the one-sided definition was asked for and is
       kept. The specification states it, and the interface tells firmware
       to read SHADOW_INV for -2048.
     - bench ``rls_review`` (three writes hold ``w[0][0]`` at -32768 with
       CLIPPED 0, the mirror at 32767 sets it); model
       ``test_negative_end_is_not_clipping``: pass
   * - R2
     - A clipping write that meets a commit on one edge had no stated
       effect on the flag.
     - medium
     - Any commit discards the engine write on its edge, so the write
       never sets the flag. An inverse commit there clears it, and any
       other commit leaves it as it was.
     - bench ``rls_review`` (taps-only and inverse commits swept across
       clipping writes; a taps-only commit discarded one with CLIPPED set
       and one with it clear, and the flag kept its value); model
       ``test_commit_on_the_write_edge``: pass
   * - R3
     - An inverse commit with SWAP_PERIOD at 0 clears the flag and starts a
       hold that never ends, so the flag stays 0 while nothing is tracked.
     - low
     - None in the design: clearing by an inverse commit is kept, and the
       interface's software sequence says that SWAP_PERIOD must be nonzero
       for the engine to run again.
     - bench ``rls_review`` (CLIPPED 0, hold set and UPDATE_COUNT frozen for
       three slots; the first write after swaps restart sets it); model
       ``test_inverse_commit_with_swaps_stopped``: pass
   * - R4
     - ID and the flag were not read in the first cycle after ``hresetn``,
       where a flag kept in the fabric would be lost.
     - medium
     - The flag is a core flop cleared only by core reset and inverse
       commits. ID reads 0x42540002 from the first transfer.
     - bench ``rls_review`` (after a fabric reset alone, ID 0x42540002 and
       CLIPPED 1 in the first cycle; after a core reset, CLIPPED 0 in the
       first snapshot the fabric takes): pass
   * - R5
     - After an inverse commit the flag could come back without a new
       update, from the state that the commit replaced.
     - medium
     - The flag is cleared on the commit's landing edge and set only on the
       edge on which a landed write clips, so it comes back only with an
       UPDATE_COUNT increment.
     - bench ``rls_review`` (CLIPPED 0 through a landed write at 32759,
       then 1 only with the next UPDATE_COUNT); model
       ``test_limit_write_that_does_not_clip`` and
       ``test_cleared_by_an_inverse_commit``: pass

Release 1.2 review
------------------

The power plan of release 1.2 (:doc:`implementation`, Release 1.2: power
recovery) was reviewed before its first RTL or clock-structure change,
from the requirements, the specification and the plan. Its findings are
numbered P1 to P5, and P6 was found later by the build. The reviewer
worked short synthesis and timing trials on release 1.1's routed top and
on the tile's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - M4: the tile's floorplan derived its core from the netlist. A
       power-weighted synthesis at weight 1 grew the netlist by 3%, which
       gave a 49.788 x 50.22 um tile, a top over the specification's die
       area, and an abstract unlike release 1.0's.
     - high
     - The tile's core is fixed at release 1.0's 179 rows of 891 sites,
       and a netlist whose plan fills it beyond 62% is refused. At a
       weight of 0.2 the netlist grew by 0.56% and planned the core to
       58.3%, but the tile's pins moved with the netlist, so M4 was taken
       back and the tile is release 1.1's.
     - tile floorplan check (58.3% with M4, 58.0% without, pass);
       attempt 3 (``runs/w04_attempt_3.rst``); the tile's final DEF equal
       to release 1.1's (``runs/s04_signoff_1_2.rst``)
   * - P2
     - M3 had already been measured on one tile layout at 4.2383 mW against
       4.1715 (87 clock buffers for 38), yet the plan counted -0.8 mW for
       it and the tile's goal of 4.02 mW rested on it. Without M3 the plan
       gives 4.07 mW.
     - medium
     - M3 is dropped. The tile's goal stays as it was set; a miss is
       listed in ``signoff/pending`` with its figure and cause.
     - run w01 (probe), attempts 1 to 3
   * - P3
     - M2: synthesis inferred 238 gates for 1,153 bits, not about 60, none
       in core control, and the engine's ``w`` and ``s`` keep their
       multiplexers because their enable reads ``commit_sel[1]`` through a
       crossing under a timing exception. The gated bits drew 1.07 mW in
       w01, so M2 saves at most about 1.1 mW, not 1.7.
     - low
     - The prediction is -1.0 mW.
     - attempt 2 (``runs/w03_attempt_2.rst``)
   * - P4
     - M1 moved two synchronizer second stages
       (``u_core_ctrl.u_commit_req_sync.stage_2``, ``u_reset_sync.stage_2``)
       from SLVT to LVT, which slows their resolution.
     - low
     - Power recovery leaves synchronizer stages alone.
     - attempt 3's database: both stages keep their threshold
   * - P5
     - The top's scan step stops on a clock gate whose test pin is off
       ``scan_en``, and synthesis ties the test pin of every gate that it
       infers low.
     - medium
     - The scan step moves those test pins from the tie cell to
       ``scan_en`` before it checks every gate.
     - scan step of attempts 2 and 3 (287 gates on ``scan_en``, 238 from
       synthesis); scan shift through every chain (``make checks``)
   * - P6
     - Found after the review, by comparing the tile's built abstract with
       release 1.1's: M4's netlist moved the tile's pins, because the layout
       places them by the netlist, so the tile's pins were no longer
       release 1.0's.
     - high
     - M4 was taken back, and the tile is release 1.1's, byte for byte.
     - run s04 (the tile's final DEF and netlist equal release 1.1's)

The review also worked these cases through without a fault: shift with
``scan_en`` high opens every inferred gate; in capture a gated register
loads exactly when its enable is 1, as the RTL's ``if`` does; each gated
register with a synchronous reset has the reset in its gate's enable, so
it loads on every edge in reset and on the first edge after release; no
inferred gate takes an enable from the other clock without a synchronizer;
no gate sits in the swap control, the shadow sets or the tiles' banks;
M1's moves keep every copy's connections, so no register drives more
than one tile; and M1 only lowers the SLVT share.

Release 1.3 review
------------------

The spare-cell and pin plans of release 1.3 (:doc:`implementation`,
Release 1.3) were reviewed with the requirements and the specification
before the spares landed, against a development layout of the tile and a
top at detailed routing. Its findings are numbered N1 to N16.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The code took the spare clock gate as a register and put its clock
       on the tree, while the plan ties it. All six tile gates sat on
       ``clknet_leaf_*``.
     - low
     - Only the scan flop's clock joins the tree; the gate's clock is
       tied, and the final check holds it so.
     - final stage of both levels (``check_spares``), run s05
   * - N2
     - ``dont_touch`` on every spare gate and tie net also refuses the
       ECO's connections, and nothing cleared it.
     - high
     - The metal-only stage clears ``dont_touch`` on each spare it uses
       and on that spare's tie net before rewiring.
     - trial ECO e03
   * - N3
     - A used spare flop: stitched, the scan check finds it in no register
       table; unstitched, the checks skip it by name and pass.
     - high
     - A spare is held out only while its ``D``, ``SI`` and ``SE`` (a
       gate's clock, enable and test pin) are on its tie net; a used
       one is checked as any flop. The ECO writes the register each used
       spare flop holds (``reports/spare_registers.tsv``) for the scan
       check.
     - scan check of the trial ECO (``make checks-eco``), run e03
   * - N4
     - Scan counts before any ECO: chains, shift and capture with spares
       present.
     - none
     - Held out and counted.
     - tile floorplan check (858 chained, 6 spare) and scan checks, run s05
   * - N5
     - The four-state reset check reads the RTL, not the netlist, so a
       spare flop's reset gate is never simulated from X.
     - low
     - Listed as a weakness; the ECO's reset gate is covered by the
       sign-off's gate simulation and the scan capture.
     - :doc:`verification` weaknesses
   * - N6
     - The sign-off's logic checks had not seen spares: extra registers,
       open outputs, tie nets with 72 pins.
     - medium
     - Judged by the sign-off runs of both levels with spares.
     - run s05 (``equiv``, ``rtl``, ``structure``, ``electrical``)
   * - N7
     - Repair, fill, density and IR around clusters.
     - none
     - No repair reaches a spare; local density 0.38 to 0.86 against a
       99th percentile of 0.90; the top's IR changes by far less than
       its margin.
     - run s05 (``ir``, ``placement``)
   * - N8
     - Clusters land far from some registers: the swap cluster sat at the
       mean of registers in two places, and the predicted reach was
       missed (tile 29.5 um, engine 44.3 um, swap 70.6 um).
     - medium
     - Each centre now moves onto the group's register with the least
       summed distance. The reach is measured and recorded against the
       prediction; no check holds it to a bound.
     - ``reports/spares*.txt``, run s05
   * - N9
     - The final check built its cluster list from the layout, so a lost
       cluster passed.
     - medium
     - The final stage compares with the clusters that placement reports.
     - final stage of both levels, run s05
   * - N10
     - The top's floorplan and constraint checks ran before the spares
       went in, and the spare stage's timing report used other estimates
       than the stage before.
     - medium
     - The checks read ``3_3_spares``, and the stage estimates as
       replication does.
     - ``make top-check``, run s05
   * - N11
     - A pin row against the top's placement of the tile: track phase,
       layer, width.
     - none
     - All 688 rows equal the layout's pins and lie on the 12 nm phase of
       the 48 nm pitch that the top's floorplan requires.
     - review script; ``tile-pin-plan-test``
   * - N12
     - ``pins.tcl`` did not check the track, the layer of each edge or the
       die, and the test covered two of its stops.
     - medium
     - All three are checked; the test covers six broken plans.
     - ``make tile-pin-plan-test`` (in CI)
   * - N13
     - The plan's figures were off: 25 gates a cluster, not 26; more
       clusters and area at the top than predicted.
     - low
     - Corrected in the plan; the predictions stay as written and the
       record compares them.
     - run s05
   * - N14
     - Spare capacity is counted over all clusters, not by type and place;
       the mapping ignores what is free; metal mode has no hold repair; a
       register behind a clock gate finds no spare flop.
     - medium
     - Listed as limits of the metal-only stage. Release 1.1's ECO maps
       onto 46 spare gates with eight ``OAI22x1``, all that the control
       clusters hold. Timing after the trial is reported.
     - :doc:`implementation` and run e03
   * - N15
     - The tile's spares have no ECO flow: the stage edits the top, and a
       tile fix changes all sixteen instances.
     - medium
     - Listed: a tile fix is a metal-only change of the tile's own
       database, by the same method, with new views for the top; it is
       not built in this release.
     - :doc:`implementation`
   * - N16
     - Spare flops move the mean clock arrival that the port budgets count
       from.
     - low
     - The sign-off's port budgets are judged on the layout with spares.
     - run s05 (``slack``)

20 GBd speed grade review
-------------------------

The plan of the 20 GBd grade (:doc:`implementation`, 20 GBd speed grade)
had two reviews. The first, of the plan's first form, gave G1 to G5 and
changed it before the trial. The second read the plan after the trial,
before the first layout of either new level, with the new constraints,
configurations and flow changes. Its findings are numbered V1 onwards.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 800 ps every stage starts 46 to 59 ps short and their sum is
       negative, so moving logic between stages, useful skew and moving
       copies lift the worst stage by about 5 ps at most.
     - high
     - Thresholds and sizing take the delay out of every stage. An RTL
       change, if one is needed, takes logic out of a stage's per-cycle
       path and never moves it to a neighbour.
     - ``make trial-g20`` on run r06 (every stage and the engine close on
       thresholds alone); per-stage report of each g20 run
   * - G2
     - The outlines are fixed and full, and sizing and repair buffers add
       area.
     - medium
     - Threshold swaps first (no area in ASAP7, ``flow/vt_swap.tcl``), a
       cap of 64.5% on the tile's utilization at global route, and a run
       past it goes back to synthesis, never to the outline.
     - utilization and overflow of each g20 tile run in ``runs/``
   * - G3
     - An RTL change would change the released 18 GBd layouts, and the
       need would show only after a placed g20 run.
     - medium
     - The RTL decision is taken from the trial, before either new level
       is laid out: no change. Both grades would otherwise be rebuilt and
       released together.
     - the trial's record; the release run's SHA-256 of all four levels
   * - G4
     - The throughput at 800 ps is exactly 120.000 Gb/s, on its bound.
     - medium
     - Kept: 800 ps is exact at the testbench's 1 ps resolution, the figure
       has three decimals, and only a lost cycle in the window lowers it.
     - the workload run of the g20 top's sign-off (``throughput_gbps``)
   * - G5
     - Two configurations on one RTL and testbench would double CI.
     - medium
     - The RTL checks run once; the g20 levels add the early check, with
       its lock check, of the placed g20 tile and the synthesized g20
       top; the crossing tests run at 800 ps in the g20 sign-off.
     - CI measured alone after the change (run ci14)
   * - V1
     - The ``adc_valid`` enable drives about 4,000 loads across the die, a
       tree that repair builds by load and slew, and the copies' clock
       arrives 49 ps before the late-derated mean. Re-synthesis and repair
       at 800 ps may not gain the 52 ps, and the fallback had no trigger.
     - high
     - A go/no-go at the top's repair stage (``4_2_repair``): the ``adc``
       class must close there with the route margin in hand, or the
       fallback in the layout runs before routing.
     - top ``4_2_repair`` at 800 ps: setup +1.2 ps with the ``adc`` class the
       worst, +18.9 at global route and +8.5 routed (run g03). On the 58%
       tile -54.9 ps at ``4_2_repair``, short of the go/no-go; routed on
       +13.2 ps at global route and +13.1 routed, without the fallback
       (run g05)
   * - V2
     - The 8 fF load alone does not push the tile: its 177 ps decision
       share already met it, and all 88 ps came off the top's part of the
       ``fec_`` path.
     - high
     - The tile's decisions get 135 ps of the period (665 ps outside):
       the tile's first layout missed at 120 ps by 5.1 ps, the second
       closed at 135 ps. The top's part grows from 223 to 265 ps.
     - runs g02 and g03: the top's ``fec_`` class at +30.5 ps routed; run
       g05: +28.1 ps routed, +30.7 ps flat
   * - V3
     - The swap took registers and hold buffers, and hold at FF fell from
       5.6 to 1.6 ps on scan-input paths in the trial.
     - high
     - Registers, hold buffers, clock cells and ``dont_touch`` cells keep
       their flavor; the swap stops if a cell does not take its twin.
     - runs g03 and g05; the g20 sign-off runs (hold at SS and FF)
   * - V4
     - The 35% cap was not enforced during the flow, and a swap that
       failed on a ``dont_touch`` copy would have counted anyway.
     - medium
     - ``dont_touch`` cells are left out and each swap is checked in the
       database. The share is measured by ``scripts/layout_metrics.tcl``
       on the final layouts and by the sign-off. The swap's own cap counts
       well taps, which that script does not; the top's share is bounded
       at 33% at global route (V6).
     - ``check_final`` (``slvt_share``) and ``metrics`` of the g20 build; the
       sign-off's threshold limit; run g05, whose first layout failed
       ``slvt_share`` at 36.5%
   * - V5
     - The tile's area cap had no stated basis and its predictions reached
       past it.
     - medium
     - The cap is 64.5% at global route after repair, where release
       1.3's tile at 62.8% left two gcell edges one track over their
       adjusted capacity, with free tracks, and routed without a
       violation; the predictions are held to it.
     - run g04: 62.9% at global route, one such edge, no routing
       violation (run g02: 63.0%, four)
   * - V6
     - The top's power recovery (50 ps of slack) can move swapped cells
       back to LVT, and repair may then size to SLVT past the cap.
     - medium
     - Recovery takes only cells with 50 ps in hand, and repair follows
       it in the same step. Over a share of 33% after that repair, the
       SLVT cells with the most setup slack go back to LVT, and setup and
       hold are repaired again with SLVT barred
       (``flow/power_recovery.tcl``); the share is judged on the final
       layout.
     - run g03: recovery moved 8,246 cells back to LVT, SLVT 30.2% routed;
       run g05: recovery moved 5,198, the repair after it took 6,153 back
       to SLVT (36.5%, ``slvt_share`` failed), the bound moved 1,523 to
       LVT, setup +13.2 ps at global route, SLVT 32.6% routed
   * - V7
     - The bench and its planted faults had not run at 0.8 ns, where hclk
       meets core edges at two phases only.
     - medium
     - The g20 top's bench ran at 0.8 ns before layout; the faults run in
       its sign-off.
     - a ``design,bench`` run of ``blackthorn_g20`` before layout: every run
       passes at 0.8 ns, latency 5, throughput 120.000; the faults in runs g03
       and g05
   * - V8
     - ``views/g20/blackthorn_*.lib`` did not exist for ``[[rebuilt]]``.
     - medium
     - Committed from the g20 build with the hand-off, and the LEF is
       compared with the 18 GBd grade's ``views/blackthorn.lef``.
     - ``rebuilt`` in the g20 top's sign-off (runs g03 and g05)
   * - V9
     - No check compares the two levels' budgets before the end.
     - medium
     - Flat timing of both levels runs in the g20 checks after routing;
       the top's stage reports at placement and global route show the
       port paths earlier.
     - ``make checks-layout GRADE=g20`` (``flat``, ``balance``), runs g03
       and g05
   * - V10
     - The shared scripts changed, so every 18 GBd stage is redone, and
       that it gives the same layout had only been argued.
     - low
     - The 18 GBd levels were rebuilt from the changed scripts in a clean
       folder and compared byte for byte with run r06.
     - the 18 GBd levels rebuilt twice from the changed scripts (commits
       ee2f52c and 4b5190c) in clean folders: 6_final.def and .v of both
       levels equal run r06's; again in the clean clone of run r08
   * - V11
     - The throughput can be 119.99999999999999 in floating point, which
       passes only by its printed rounding.
     - low
     - Kept, as G4. The bench prints three decimals and the sign-off reads
       the printed figure.
     - ``bench_throughput_gbps`` of the g20 sign-off runs
   * - V12
     - ``runs/signoff.csv`` has no rows of the g20 levels.
     - low
     - Recorded with ``--record`` after the g20 sign-off runs.
     - ``--record`` runs of both g20 levels (runs g03, g04 and g05)
   * - V13
     - ``ci-g20`` adds a tile synthesis and placement under the same
       ``-j 3``.
     - low
     - CI is measured alone after the change.
     - run ci14
   * - V14
     - The register file's core side had only 53 ps at SS in the trial
       and was missing from the predictions.
     - low
     - Watched in the g20 runs' flat timing.
     - flat timing of runs g03 and g05
