Blackthorn-SVR implementation
=============================

This page records how the plan in :doc:`specification` was sized and
constrained from the first synthesis on. Measured figures name the run that
gave them in ``runs/``.

Size
----

The plan estimated 25,000 cells for the tile and 16,000 for the top's own
logic. The first synthesis of the tile gave far less:

======== ====== ====== ======= ============
FFE_TAPS cells  flops  ICGs    area (um2)
======== ====== ====== ======= ============
7        6,408  753    7       829
9        7,177  804    7       927
11       7,892  858    7       1,023
======== ====== ====== ======= ============

``FFE_TAPS`` is 11, the setting nearest the planned size. The logic was
neither padded nor cut to approach it. The plan's figure of about 0.1 um2
per cell holds, but a 6 x 8 multiplier with its share of the tree is about
a hundred cells, not the three hundred the estimate assumed.

The top's own logic is larger than planned, mostly because of the RLS
engine (about 11,000 cells, of which three 16 x 19 multiplier lanes, four
CORDIC pairs, three gain compensation units and the divider). The shadow
copies hold 16 x 444 = 7,104 flops at 11 taps.

The planned sizes in :doc:`specification` were corrected to these results:
about 8,000 cells for the tile, about 24,000 for the top's own logic and
about 150,000 in all. Measured by level in the clean build (run s01), where
the tile's synthesis keeps every register for the equivalence check:

=============== ============ ============ ======== ======= =========
level           synthesized  placed       buffers  taps    instances
=============== ============ ============ ======== ======= =========
``eq_tile``     7,841        10,050       2,152    448     16
``blackthorn``  23,476       43,799       13,557   8,692   1
whole block     148,932      204,599
=============== ============ ============ ======== ======= =========

Placed counts are the routed databases' cells without taps and fillers, and
include the buffers. The top places nearly twice what it synthesizes,
because of the 3,216 replicated registers and the buffers that carry the
samples and decisions across the die.

Tile outline
------------

The tile's core is the synthesized area plus the scan flops' extra area,
then 12% for the clock tree, repair and hold buffers, at 58% utilization.
The floorplan script derives it from the netlist. At 11 taps the tile is
49.194 x 49.41 um, an aspect of 1:1.

Top outline
-----------

The top is derived from the tile's LEF: six columns and three rows of tile
sites with channels of at most 12 um. The tiles stand on the pitches of the
top's M4 and M5 tracks, so that their pins lie on the router's tracks,
which gives a die of 378.54 x 189.27 um, exactly 2:1. The keep-out is the
northwest 50 x 50 um. The channels hold the ``adc`` copies and the shadow
copies beside their tile.

Tile port budgets
-----------------

The tile's port budgets follow from the top floorplan. The ``adc`` copies
sit in the channel beside the tile's west edge, and the shadow, swap, valid
and reset copies beside the pins they drive, so each input carries one
flop's clock-to-output and a short wire. The decisions travel up to 420 um
to the east pins, so most of their period belongs to the top. Figures are
at the slow corner (DFFHQNx1 clock-to-output 63 to 65 ps, BUFx2 37 to
41 ps) and count from the mean clock arrival, with 30 ps of skew allowed
between port registers.

============================== ======= ======= ================================================
ports                          max     min     derivation
============================== ======= ======= ================================================
inputs (``smp_*``, ``swap``,   135 ps  -20 ps  65 flop + 40 buffer and wire + 30 skew, which
``core_rst_n``, ``coef_*``,                    leaves 726 ps inside the tile; the minimum is
``scan_in``, ``test_mode``)                    about -5 ps, and -20 ps keeps a 15 ps hold
                                               margin (R9)
``dec_data``                   711 ps  0       the tile keeps 150 ps (flop, port buffer, up to
                                               25 um); the top keeps 311 ps for 420 um of
                                               repeated wire
``ffe_y``, ``scan_out``        561 ps  0       the tile keeps 300 ps, since these registers
                                               can sit a tile's width from the pin
============================== ======= ======= ================================================

Top port budgets
----------------

The top's budgets are the specification's: ``adc_*`` inputs 320 ps,
``fec_*`` outputs 400 ps and ``ahb_*`` 1,000 ps each way, counted from the
mean clock arrival at the port registers. ``hresetn`` drives HREADYOUT and
HRESP in the same cycle as it is sampled, so it gets 500 ps, not the bus's
1,000 ps. ``core_rst_n`` is bounded to its synchronizer.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The outlines at
freeze are:

========== ========================= =================================
level      outline                   basis
========== ========================= =================================
eq_tile    49.194 x 49.41 um         58% utilization of the 11-tap
                                     netlist with scan and 12% margin
blackthorn 378.54 x 189.27 um        6 x 3 tile sites, channels of at
                                     most 12 um, tiles on the M4 and
                                     M5 track pitches
========== ========================= =================================

Both outlines are held by goals in the sign-off configurations. After the
freeze, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

Clock tree at the top
---------------------

The top's tree is built against each tile's insertion delay from its
timing view (R9): the tiles' clock pins are reached 256 to 276 ps after the
source at SS, and their flops 406 to 428 ps, against 405 to 439 ps for the
top's own registers. The port registers lie within 17.9 ps of the mean
arrival.

Timing exceptions
-----------------

The top has two asynchronous clocks, ``core_clk`` (888 ps) and ``hclk``
(2 ns), and two modes. Its constraints hold 15 exceptions. In each mode
there is a case analysis on ``scan_en`` and on ``test_mode``, a bound on
the core reset's way into ``u_reset_sync``, and a bound and a cut hold
check on the crossings each way. There are no disabled arcs, clock groups
or multicycle paths.

The table gives what each exception covers on the routed top of p03, the
layout that p04 signed off. A path exception covers the endpoints that its
paths reach. A case analysis covers the endpoints it takes out of timing.
``make exceptions`` (``scripts/count_exceptions.tcl``) regenerates the
figures and lists each exception's endpoints by register group.

.. list-table::
   :header-rows: 1
   :widths: 6 5 40 9 40

   * - mode
     - line
     - exception
     - endpoints
     - reason
   * - func
     - 10
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 0
     - Mission mode holds the scan controls low.
   * - func
     - 11
     - ``set_case_analysis 0 [get_ports test_mode]``
     - 16
     - Mission mode holds the scan controls low. The 16 are the ports ``scan_out[32]`` to ``[47]``, whose gates pass the top's own chains only in test mode.
   * - func
     - 71
     - ``set_max_delay 888 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_reset_sync.stage_*]``
     - 2
     - The core reset is asserted at any time. The 2 are the ``RESETN`` pins of the two synchronizer stages.
   * - func
     - 72
     - ``set_false_path -hold``, the same pins
     - 2
     - The stages absorb the release edge.
   * - func
     - 85
     - ``set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]``
     - 7,658
     - Crossings go through synchronized flags, and the data they qualify settles within a period of the capturing clock.
   * - func
     - 86
     - ``set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]``
     - 35
     - As line 85.
   * - func
     - 87
     - ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]``
     - 7,658
     - The handshake holds the data.
   * - func
     - 88
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]``
     - 35
     - The handshake holds the data.
   * - shift
     - 11
     - ``set_case_analysis 1 [get_ports scan_en]``
     - 0
     - Shift joins the chains.
   * - shift
     - 12
     - ``set_case_analysis 1 [get_ports test_mode]``
     - 0
     - Shift opens the clock gates and lets the core reset bypass its synchronizer.
   * - shift
     - 44
     - ``set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_reset_sync.stage_*]``
     - 2
     - The stages absorb the release, and shift bypasses their output.
   * - shift
     - 57
     - ``set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]``
     - 7,658
     - Every chain holds one clock domain, so crossings carry no shift data. They keep the functional bound scaled to this period.
   * - shift
     - 58
     - ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]``
     - 7,658
     - As line 57, without a hold check.
   * - shift
     - 61
     - ``set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]``
     - 35
     - As line 57.
   * - shift
     - 62
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]``
     - 35
     - As line 57, without a hold check.

The crossing exceptions name the two clocks, so they reach no path within
a clock, and every path between the clocks is a crossing. An endpoint under
them keeps its own clock's paths timed in full. Its crossing paths keep a
bound of one period of the capturing clock without latency, and lose only
their hold check. The 7,658 endpoints in ``core_clk`` are the registers
that ``hclk`` loads:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - registers in core_clk
     - endpoints
     - worst path from u_regfile
   * - shadow copies ``u_shadow_*`` (FFE 4,224, mix 1,728, slicer 1,152)
     - 7,104
     - the staging set (``stage_tap``, ``stage_inv``, ``stage_thr``)
   * - copy of the mix coefficients, ``u_core_ctrl.mirror_mix``
     - 108
     - the staging set (``stage_inv``)
   * - RLS engine ``u_engine`` (``w``, ``s``, ``skip_count`` and five control bits)
     - 261
     - the commit select
   * - frozen configuration in ``u_core_ctrl``
     - 86
     - the commit select
   * - swap counter ``u_swap.count``
     - 16
     - the commit select
   * - enables of the clock gates of the shadow copies and the mirror
     - 49
     - the commit select
   * - snapshot word ``u_core_ctrl.snap_word``
     - 32
     - the snapshot address
   * - first stages of the commit and snapshot request synchronizers
     - 2
     - the request flags

The 35 endpoints in ``hclk`` are the snapshot copy ``u_regfile.snap_copy``
(32, from ``snap_word``) and the first stages of the commit and snapshot
acknowledge synchronizers and of the fabric's core reset synchronizer.
Each start point is one of the crossings listed in
``signoff/blackthorn.toml``, whose check passed in p04. The reset
exceptions reach only the ``RESETN`` pins of the two stages. Their pattern
also matches a tie cell that the layout named after ``stage_1``, which has
no check and adds nothing.

Note that ``scan_en`` at 0 takes no endpoint out of timing. It has no input
delay in mission mode, and the scan flops' ``SI`` checks don't depend on
``SE``, so the chains are timed in both modes. In shift the two case
analyses move slacks through the muxes and gates they drive, but untime
nothing.

Sign-off reports 15 exceptions and 30,778 excepted endpoints of 74,038
timed ones. Our counts agree with it exception by exception, but the two
totals count differently:

========================================= ======== ======== ========
figure                                    func     shift    both
========================================= ======== ======== ========
endpoints summed over the path exceptions 15,390   15,388   30,778
endpoints under any exception             7,711    7,695    15,406
timed endpoints                           37,011   37,027   74,038
========================================= ======== ======== ========

Sign-off's 30,778 adds up each path exception's endpoints. A crossing
endpoint thus counts twice in a mode, for its bound and for its cut hold
check, and again in the other mode, while the case analyses add nothing.
Its 74,038 adds up the distinct timed endpoints of the two modes. Taken
once each, the endpoints under an exception are 21% of those timed in
either mode, and 7,104 of them are the shadow copies. In func the figure
includes the 16 scan outputs that ``test_mode`` holds low.

To time as sign-off does, the count frees the ``SE`` pin of every clock
gate. OpenSTA passes no clock through a gate whose ``SE`` is held at 1, so
in shift it would leave the registers behind the gates untimed (15,408
timed endpoints, 446 under the crossing bound).

Release 1.1: the functional ECO
-------------------------------

Release 1.1 adds the CLIPPED flag and the new ID (:doc:`specification`,
"Clipped inverse (release 1.1)") as an ECO on release 1.0's routed top.
Release 1.0's RTL, constraints and scripts are unchanged, and ``make``
still builds its layout byte for byte. No tile changes.

The change is kept in ``eco/eco1``: patches against ``rtl/``, ``model/``,
``tb/`` and ``tests/xcheck/``, and ``design.json``, which names the patched
copy. Every step finds its objects by query, so the same scripts serve a
later ECO with another folder (``make ... ECO=name``):

=================== ========================================================
target              does
=================== ========================================================
``eco-src``         copies ``rtl/``, ``model/``, ``tb/`` and ``tests/xcheck``
                    to ``build/eco1/src`` and applies the patches
``eco-synth``       synthesizes the patched top with release 1.0's script
                    and settings (``build/eco1/1_synth.v``)
``eco-compare``     compares the patched netlist with the routed one by
                    random signatures (``scripts/eco_compare.py``) and
                    writes the change list: the registers and ports whose
                    function changed, the new registers, and for each
                    changed pin a cone built from existing nets, copied
                    gates or an existing net with a small correction
``eco-all``         the layout stages below, the final reports at SS, TT
                    and FF, GDS and the views
=================== ========================================================

The layout stages read release 1.0's ``build/blackthorn/6_final.odb`` and
write their own databases in ``build/eco1``:

====================== =====================================================
stage                  does
====================== =====================================================
``7_1_eco_netlist``    applies the change list: new cells and nets, pins
                       moved onto new nets, then sweeps the gates that the
                       change leaves without loads
``7_2_eco_place``      places each new cell on the fill nearest the mean of
                       the cells it connects to, removes only that fill,
                       and legalizes with every other cell locked; it fails
                       if any start cell moved
``7_3_eco_clock_scan`` puts each new register on the clock leaf net of its
                       nearest register of the same clock source, and
                       stitches it into the chain of its clock domain whose
                       flop lies nearest
``7_4_eco_repair``     setup, hold and electrical repair with every cell
                       and net held but the new cells and the changed nets
``7_5_eco_route``      global and detailed route of the changed nets alone
                       on the routed design
``7_6_eco_fill``       fills the gaps that the new cells left
``6_final``            the final database, DEF and netlist
====================== =====================================================

The comparison and the layout scripts are written for any such change,
not for this one: nothing in them names a cell, net or register of eco1.

eco1
~~~~

The patched top synthesizes to 23,526 cells with 10,037 registers (release
1.0: 23,492 and 10,036). The comparison finds one changed register
(``u_core_ctrl.snap_word[4]``), one new register (``u_engine.clipped``)
and two changed outputs (``ahb_hrdata[0]`` and ``[1]``, the ID's low
bits), and builds their cones from 37 new gates and 89 existing nets. The
layout ECO adds 38 cells, sweeps 7 gates of the old cones, places the new
cells on 54 fill cells' sites, puts the new flop on the leaf net
``clknet_leaf_36_core_clk`` of the engine's own registers and into core
chain 41 (835 flops, now 836), adds two hold buffers and routes 144 nets
with no violation (run e01, ``runs/e01_eco1.rst``).

Sign-off's ``frozen`` check compares the result with release 1.0's final
DEF: ports, pins, pin order, outline, placement and clock tree kept, with
the seven swept gates and the new clock sink excepted and their reason
given. Its goals bound the size of the change: no start cell moved, at
most 80 cells added, 60 removed and 10 resized, and at most 180 nets
rerouted. The bound on nets was first 150 and was raised after run e01
measured 175: the first prediction left out most of the existing nets
that the clip detect reads. The configuration's comment gives the count.

Release 1.2: power recovery
---------------------------

Release 1.2 is a new base-layer revision built by ``make`` from the
sources, with release 1.1's function, release 1.0's pins and abstract, and
every target of :doc:`specification` held. Its goal is the workload power
at the top, tiles included: at most 92.5 mW, 10% below release 1.1's
102.76 mW. Power is measured as sign-off measures it: the bench's
``workload`` test on the final netlist with extracted parasitics, the
``func`` mode at the signed-off period, the typical corner, glitches left
out, each tile counted with its own run's figure.

Measured power of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run w01 (``runs/w01_power_1_1.rst``) rebuilt release 1.1 from a clean
checkout of ef8b451 and ran sign-off's power check on the tile and on the
ECO's top. ``scripts/power_units.py`` shares the power of
``power/instances.tsv`` out to units: each register goes to its unit by
name, clock buffers and gates to the clock, and every other cell to the
units of the registers and outputs that its output reaches, split
equally.

==================== ========= ========== =========
figure, mW           top       tile       16 tiles
==================== ========= ========== =========
total                102.762   4.1715     66.744
internal             20.330    2.2015     (macro)
switching            15.431    1.9595     (macro)
leakage              0.257     0.0105     (macro)
clock                4.626     0.3491     (macro)
sequential           14.548    0.9827     (macro)
combinational        16.844    2.8397     (macro)
==================== ========= ========== =========

The top's own cells draw 36.02 mW, the tiles 66.74 mW (65%).

=============================== ======== ========= =====================================
unit of the top                 mW       registers of which, mW
=============================== ======== ========= =====================================
sixteen tiles                   66.744   -         4.1715 each
distribution copies             22.910   3,215     registers 10.11, repair buffers 11.22,
                                                   hold buffers 0.69, logic 0.56
clock tree (buffers and gates)  4.630    -         internal 1.71, clock nets 2.92
sample capture                  3.573    739       registers 1.77, repair buffers 0.65,
                                                   hold buffers 0.50, logic 0.39
RLS engine                      3.328    1,221     registers 1.86, logic 1.23
register file                   0.491    713       registers 0.43 (hclk, 500 MHz)
fec_out (the ``fec_data`` path) 0.436    -         port and repair buffers
shadow set                      0.403    7,104     gated, loaded only on writes
core control                    0.176    232
swap control                    0.040    21
=============================== ======== ========= =====================================

The wires of the distribution are the switching power of the nets that
the capture registers' multiplexers, the repair buffers and the copies
drive: 9.68 mW of the copies' 22.91 and 1.34 mW of the capture's 3.57.
The copies' own internal power is their largest part: an SLVT ``SDFHx1``
copy draws 2.49 uW on the workload, an LVT one 1.91 uW, and the 508
copies that setup repair made ``SDFHx4`` in SLVT 4.60 uW each.

=============================== ======== ========= =====================================
unit of one tile                mW       registers of which, mW
=============================== ======== ========= =====================================
inverse (mix)                   1.400    192       logic 0.86, registers 0.43
FFE, components 0, 1 and 2      2.030    210       logic 1.23, registers 0.48,
                                                   port buffers 0.32
tile clock (buffers and gates)  0.350    -         internal 0.16, clock nets 0.19
slicers                         0.255    6         logic 0.24
coefficient flops               0.089    444       behind their gates
valid and swap line             0.009    6
=============================== ======== ========= =====================================

Plan
~~~~

Each measure names the report line that calls for it, its predicted
saving and its effect on timing and area, written before its first layout
run. Glitches are not counted, so pipelining or balancing the datapath
saves nothing that the figure shows.

.. list-table::
   :header-rows: 1

   * - id
     - measure and the line that calls for it
     - predicted
     - effect on timing and area
   * - M1
     - Power recovery by slack at the top (``flow/power_recovery.tcl``): cells with setup slack above 50 ps go from SLVT to LVT, registers from x2-x4 to x1, then setup repair mends. Lines: copies 10.11 mW, of which 2,520 SLVT x1 at 2.49 uW and 508 SLVT x4 at 4.60 uW
     - -2.5 mW
     - uses the spare setup slack of the copies and buffers; setup repair takes back what the paths need; WNS kept at its margin, area about -1%, SLVT share down from 30.6%
   * - M2
     - Clock gates inferred by synthesis for registers that hold most cycles, in the RLS engine, the register file and core control; the gates' test pins on ``scan_en``. Lines: engine registers 1.86 mW, register file 0.43 mW, core control 0.17 mW, clock nets 2.92 mW
     - -1.7 mW
     - about 60 gates; each enable must reach its gate before the gate's clock; registers lose their hold multiplexers (area down); the tree gets gated branches
   * - M3
     - Smaller buffers in the tile's clock tree (``BUFx6f`` for ``BUFx12``). Line: tile clock 0.35 mW, of which 0.16 internal to 40 ``BUFx12``
     - -0.8 mW
     - (16 x -0.05) tile insertion delay up, which the top's tree follows
   * - M4
     - Synthesis of the tile with a price on switching, from the workload's activity. Line: tile logic 2.33 of 4.17 mW
     - -1.6 mW
     - (16 x -0.1) the tile's logic is 2.33 mW; area may grow

After the review of the plan (:doc:`design_review`, Release 1.2 review),
three rows changed before the attempts that use them, and one measure was
added before its first layout run:

.. list-table::
   :header-rows: 1

   * - id
     - change
     - predicted
   * - M2
     - Synthesis infers 238 gates for 1,153 bits (80 on core_clk for 451 engine bits, 158 on hclk for 702 register-file bits, none in core control); the engine's ``w`` and ``s`` keep their multiplexers, since their enable reads a crossing under a timing exception. The gated bits drew 1.07 mW in w01, which bounds the saving.
     - -1.0 mW
   * - M3
     - Measured before the plan on one tile layout: 4.2383 mW against 4.1715 (87 clock buffers for 38). Dropped.
     - +1.1 mW, dropped
   * - M4
     - The tile's outline is fixed at release 1.0's 179 rows of 891 sites, since the floorplan derived it from the netlist and a larger netlist grew it. A power weight of 0.2 grows the netlist by 0.56%, which plans the core to 58.3% against the 58% target (a weight of 1 grew it by 3%, to 59.7%). One tile layout at 0.2 measured 4.0817 mW.
     - -1.4 mW (16 x -0.09)
   * - M5
     - Power recovery also takes repair buffers one size down where their slack allows (``buffers_down``), then setup repair. Line: repair buffers 12.64 mW, 3.58 of it their own; on the base build's global route ``BUFx12f`` went from 499 to 287 and ``BUFx6f`` from 1,312 to 1,093.
     - -0.5 mW

The attempts add measures one after another: attempt 1 is M1, attempt 2
adds M2, attempt 3 adds M4 and M5.

Considered and not planned, from the same numbers:

* Operand isolation in the RLS engine while it is idle. The workload
  captures every slot once the engine is on, and an update keeps it busy
  57 to 61 of the 64 cycles, so isolation covers about a tenth of the
  engine's 3.33 mW, for a change in its capture path.
* Clock gating of the sample capture and the copies by ``adc_valid``. The
  workload's samples are valid on every cycle (108.11 Gb/s), so the gates
  would stay open; only the multiplexers (0.95 mW in all) would go, for a
  gated tree of 3,955 registers across the die whose enable comes from a
  pin with a 320 ps budget.
* Shorter distribution wires. The trees already run as chains along the
  tiles' snake order (sample 0 of component 0, bit 5: 340 um of wire for
  its six registers); the wire is set by the samples' pins on the west
  edge and the tiles that read them.
* Threshold recovery in the tile: tried on the global route of the base
  build, its 866 SLVT cells came back as 881 after setup repair (WNS 8 ps
  there), so it gains nothing.

The measures as first planned predicted about -6.6 mW, 96.2 mW. After the
review's corrections (M3 dropped, M2 at -1.0, M4 measured on a tile, M5
added) they predict -5.4 mW, about 97.4 mW, which misses the goal of
92.5 mW by about 5 mW. The distribution's wires and copies and the tiles'
datapaths, which the function, the pins and the replication rule fix, are
80% of the total.

Attempts
~~~~~~~~

Each attempt went to the final database and had sign-off's power check.
The totals add sixteen tiles at their own run's figure.

========= ============================== ========= ========= ========= ======
attempt   measures                       predicted measured  total, mW record
========= ============================== ========= ========= ========= ======
base      release 1.1's function,        -         -         103.16    w02
          rebuilt as a base layer
1         M1                             -2.5      -2.99     100.17    w02
2         M1, M2                         -1.0      -1.04     99.13     w03
3         M1, M2, M4, M5                 -1.9      +0.60     99.73     w04
3b        M1, M2, M4                     -1.4      +0.45     99.58     w04
========= ============================== ========= ========= ========= ======

M1 and M2 saved what was predicted. M4 saved its -1.44 mW in the tiles,
but the top drew 1.9 mW more in attempts 3 and 3b than in attempt 2, in
its clock tree and copies, with no change in the tile's or the top's clock
latency. The top's layout moves by about 1 mW from one synthesized netlist
to the next, and the tile's new timing views change the top's synthesis.
M5 gained 0.15 mW and raised the SLVT share, so it was dropped. M4 moved
the tile's pins, since the layout places them by the netlist, so it was
taken back as well. Release 1.2 is attempt 2's configuration with the fix
of P4: M1 and M2 on release 1.1's tile. Its sign-off run s04
(``runs/s04_signoff_1_2.rst``) gives its figures. The goal of 92.5 mW is not
met and stands in ``signoff/pending`` with what limits it.

After the attempts
~~~~~~~~~~~~~~~~~~

The top's power report of run r04 (``power/instances.tsv`` of sign-off's
top run, summed by cell type) shows where release 1.2's own 32.2 mW go.
The largest lines are the registers that load every cycle and the
distribution's buffers:

=============================== ======= ======== ============
cell                            count   mW       uW each
=============================== ======= ======== ============
``SDFHx1``, LVT                 3,428   7.80     2.28
``BUFx6f``, SLVT                1,048   3.65     3.48
``BUFx3``, SLVT                 1,962   3.37     1.72
``SDFHx1``, RVT (mostly held)   9,427   2.85     0.30
``BUFx12``, LVT                 404     2.33     5.76
``BUFx16f``, LVT                107     2.15     20.11
=============================== ======= ======== ============

A further threshold step for the busy registers would not reach the goal:
the kit's typical ``SDFHx1`` draws about 0.51 fJ of internal energy a
rising clock edge in RVT against about 0.54 in LVT (first rows of the
cells' tables), about 6% less, so moving all 3,428 LVT registers to RVT
would save about 0.5 mW at most (6% of their 7.80 mW), with a slower clock-to-output on the distribution
stage that has 27.8 ps of setup slack (run r04, flat timing). The gap to
92.5 mW is 6.4 mW. No fourth attempt was made.

Release 1.3: spare cells and the tile's pin plan
-------------------------------------------------

Release 1.3 is a new base-layer revision with release 1.2's function and
design. It adds spare cells to both levels, so that a late fix can be made
in metal and vias alone, and it holds the tile's pins by a committed pin
plan. Release 1.1's fix had to add 38 cells and two hold buffers to the
base layers (run e01), because neither level had a spare cell.

Tile pin plan
~~~~~~~~~~~~~

The tile's pins are the top's interface, so they must not move when the
tile is synthesized again. Release 1.2 showed that they did: the layout
placed them from the netlist, and the power-weighted synthesis of run w04
moved them. ``flow/eq_tile/pin_plan.tsv`` holds one row per signal port
(port, edge, layer, position of the centre along the edge, width and
depth). ``scripts/write_pin_plan.py`` wrote it once from release 1.2's
routed tile, and the file says so. From then on ``flow/eq_tile/pins.tcl``
places every pin from its row with ``place_pin`` and stops on a port
without a row, on a row without a port, on a row given twice and on a row
off its edge. ``make tile-pin-plan-test`` (in CI) runs the floorplan with
one row taken out and with one row added, and both must stop it. With the
plan, the floorplan's pins equal release 1.2's in layer and shape, and
they are now fixed rather than placed.

Spare cells
~~~~~~~~~~~

A spare cluster holds the set below, in RVT to keep its leakage low. The
set starts from the cells that release 1.1's ECO and the trial e02 used:
``OR3x1``, ``OR4x1``, ``AND2x2`` to ``AND5x1``, ``OA332x1``, ``OAI22x1``,
``NOR2x1``, ``INVx1``, ``OR2x2``, the flop and the hold buffers ``BUFx2``
and ``BUFx4``. Around them we keep the usual small set, so that a patch
mapped onto spares finds every basic function near it. The kit's library
has no two-input multiplexer, so ``AO22x1`` with an inverter takes its
place. Fractional drives are barred in this design and are left out.

=============== ===== ===========================================
cell            count use
=============== ===== ===========================================
``INVx1``       4     inversion, multiplexer select
``BUFx2``       2     hold and load buffering
``BUFx4``       1     hold and load buffering
``NAND2x1``     2
``NOR2x1``      2
``AND2x2``      2     also the synchronous reset of the spare flop
``OR2x2``       2
``AND3x1``      1
``OR3x1``       2
``AND4x1``      1
``OR4x1``       2
``AOI21x1``     1
``OAI21x1``     1
``AOI22x1``     1
``OAI22x1``     1
``AO22x1``      1     two-input multiplexer with an ``INVx1``
``XOR2x1``      1
``XNOR2x1``     1
``SDFHx1``      1     scan flop; the block's reset is synchronous
``ICGx1``       1     clock gate
``TIELOx1``     1     ties every input of the cluster
=============== ===== ===========================================

A cluster has 31 cells, 25 of them logic gates, and about 3.4 um2 of
cell area.

**How many.** Release 1.1's ECO needed 37 gates, one flop and two hold
buffers. Mapped onto the spare set, its wide ``OR``, ``AND`` and ``OA``
gates take two to three spares each, so one such ECO needs about 80 spare
gates. At the top, eight clusters lie beside the control logic: three for
the RLS engine, two for the register file, two for core control and one
for swap control. They hold 200 gates, 24 buffers, eight flops and eight
clock gates, which is room for at least two ECOs of release 1.1's size.
A sparser spread covers the rest of the standard-cell area: one cluster in
the middle of each channel between two neighbouring tiles, unless another
cluster lies within 40 um of it. The tile holds six clusters: two for the
slicers, one for the valid and swap line, and three for the coefficient
banks, which cover most of the tile.

**Where.** Every cluster is placed by query after global placement. For a
group of registers (``u_engine.*``, ``u_regfile.*``, ``u_core_ctrl.*`` and
``u_swap.*`` at the top, ``*u_slice.*``, the ``*_valid`` and ``*_swap``
registers and ``u_bank_*`` in the tile), k-means over the registers'
places gives one centre per cluster. A cluster starts at the nearest row
point and the legalizer spreads it over the nearest free sites. The
channel clusters take their centres from the tiles' placed outlines.
Nothing is given by coordinates. The flow reports the distance from each
control register to the nearest cluster (``reports/spares*.txt``).

**How.** The clusters are inserted after global placement (in the tile's
placement, and at the top in the stage ``3_3_spares`` after replication).
Every input is tied to the cluster's tie cell and every output is left
open. Gates, buffers and the tie cell carry ``dont_touch``, so repair and
resizing leave them alone. Names follow ``spare_<cluster>_<cell>_<n>``,
and the tie net is ``spare_<cluster>_tie_lo``, so the ECO stage and the
sign-off's ``[frozen]`` find them with ``spare_*``. The final stage of
both levels checks that every cluster still holds its set, with inputs
tied and outputs open, and stops the flow otherwise.

The spare flops are sinks of the clock tree: at the top, the register
file's clusters on ``hclk`` and the others on ``core_clk``. The layout's
constraint check and the sign-off's timing refuse a register whose clock
is tied, and a flop on the tree keeps a later fix from having to route
an unbalanced clock. The flop is left free of ``dont_touch``, on which the
tree builder stops. The spare flops are on no scan chain, so the chains,
the scan check's counts and the scan ports stay as they are. Their ``D``,
``SI`` and ``SE`` are tied low. An ECO that uses a spare flop connects its
``D`` and its reset gate, and stitches it into the nearest chain. The
spare clock gates have their clock tied and drive nothing.

**Use.** A metal-only ECO maps its gates onto the spare types, wires free
spares near the cells they connect to, and clears their ``dont_touch``
(the section below). Capacity is counted over all clusters, not by type:
release 1.1's ECO maps onto 46 spare gates, eight of them ``OAI22x1``,
which is every ``OAI22x1`` that the control clusters hold, so a second such
ECO would reach into the channel clusters. A register behind a clock gate
finds no spare flop on its clock, and the stage has no hold repair. The
tile's spares serve a fix of the tile's own database by the same method,
with new views for the top; that flow is not built in this release.

**Predictions**, made before the first layout run recorded for 1.3:

===================== ======================= =========================
figure                tile                    top
===================== ======================= =========================
clusters, cells       6, 186                  about 26, about 800
spare area            about 20 um2            about 88 um2
cells (1.2)           10,050 to about 10,240  39,796 to about 40,600
utilization (1.2)     60.8% to about 61.7%    27.7% to about 28.0%
wirelength            +1 to 2% (tie wiring)   +0.5% (tie wiring)
congestion            no new overflow         no new overflow
setup at SS           within 10 ps of 1.2     within the spread of a
                                              new synthesis (10 ps)
hold at FF            within 3 ps of 1.2      within 3 ps of 1.2
power                 +0.003 mW               under +0.1 mW, tiles
                                              included
farthest control      25 um                   30 um
register to a cluster
===================== ======================= =========================

The spares add leakage and, for the flops, the clock pin's energy (about
0.3 uW for a held RVT ``SDFHx1``, run r04). A change of the top's power by
more than the 1 mW that its layout moves between netlists would need an
explanation from the breakdown.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco-all ECO=NAME ECO_DIR=DIR ECO_MODE=metal`` makes a functional
change in metal and vias alone. It starts as the base-layer ECO of release
1.1 does: the patched RTL is synthesized and ``scripts/eco_compare.py``
finds the changed registers and the gates to bring in. Unused spares
(every input on the cluster's tie net) are left out of that comparison.
Then:

=============================== =====================================================
step                            what it does
=============================== =====================================================
spare map                       ``scripts/eco_spare_map.py``: the new gates form one
                                cone, which Yosys reads with the kit's cell
                                functions and ABC maps onto the spare set alone; a
                                new register becomes the spare ``SDFHx1``
``7_1_eco_metal``               each mapped gate and flop takes the free spare of its
                                cell nearest the cells it connects to (a flop also
                                on its register's clock), ``dont_touch`` is cleared
                                on that spare and its tie net, pins move from the
                                tie net to the change's nets, and cells left driving
                                nothing keep their place with their outputs opened;
                                the stage stops if any cell was added, removed,
                                moved, turned or resized
``7_3_eco_clock_scan``          the release's clock and scan step: a spare flop keeps
                                its leaf, takes ``scan_en`` and is stitched into the
                                nearest chain of its clock
``7_5_eco_route``               the changed nets, globally then in detail, as the
                                base-layer ECO routes them
``6_final``, reports, GDS,      as the base-layer ECO
views
=============================== =====================================================

Placement, repair and fill are left out, since they would change the base
layers. ``scripts/eco_layers.py START.def END.def`` lists, layer by layer,
the wires and vias that changed, which are the masks to make again. The
ECO's own sign-off configuration holds ``[frozen]`` with ``keep =
["base_layers", "pins", "outline"]`` and names the layers that the change
must leave alone.

Limits: the spare map does not know how many spares of each type are free
near the change, so a large patch can reach far clusters; a register
behind a clock gate or with another clock than the spare flops' finds no
spare; and there is no hold repair, so a hold miss would need spare
buffers wired by hand. Run e03 (``runs/e03_metal_trial.rst``) shows the
stage on release 1.3's top.

20 GBd speed grade
------------------

The 20 GBd grade is the same RTL, pins and outline with the core clock at
800 ps. Its levels are ``eq_tile_g20`` and ``blackthorn_g20``: their own
constraints (``constraints/*_g20_*.sdc``), sign-off configurations,
settings (``flow/eq_tile/settings_g20.tcl``,
``flow/blackthorn/settings_g20.tcl``) and build folders, with the flow
scripts of the 18 GBd grade. ``make ... GRADE=g20`` builds them.

The tile's port budgets keep the 18 GBd arrivals at its inputs, since those
are a top register's clock-to-output and a short wire, and keep the tile's
own share of the period at its outputs (177 ps to the decisions, 327 ps to
``y`` and the scan tails). The 88 ps that the shorter period takes falls on
the top's side of those paths, where the top's constraints and flat timing
judge it. The top's constraints are the 18 GBd ones with the figures that
are a share of the period scaled (scan ports at half a period, the reset's
tenth, the crossing bound of one period).

Trial at 800 ps
~~~~~~~~~~~~~~~

Before either new level was laid out, ``make trial-g20`` timed release
1.3's routed netlists (run r06) flat at 800 ps with the sign-off's
parasitics, swapped cells on failing paths to SLVT by slack up to 35% of
each level's cells (no rerouting, no sizing, clock cells and synchronizers
kept), and timed them again. Worst setup slack at SS and hold at FF (ps):

=========================== ======== ======== ======== ======== =============================================
class                       setup    setup    hold FF  hold FF  worst setup path after the swap
                            before   after    before   after
=========================== ======== ======== ======== ======== =============================================
stage ``adc``               -54.6    -52.0    12.7     13.8     ``adc_valid`` to ``adc_tail_n`` of tile 15's copy
stage ``ffe_a``             -57.6    1.4      25.4     25.4     bank coefficient to ``ffe_a_columns``
stage ``ffe_b``             -45.6    26.2     23.7     23.8     ``ffe_a_columns`` to ``ffe_b_y``
stage ``mix``               -58.8    7.8      41.0     41.0     inverse coefficient to ``mix_columns``
stage ``slice``             -50.9    3.6      36.3     36.3     ``mix_columns`` to ``slice_dec``
RLS engine                  -36.3    0.8      18.8     18.8     ``lane_sum`` to ``b_operand``
register file, core side    53.3     53.3     19.0     19.0     ``snap_addr`` to ``snap_word``
``fec_`` outputs            -34.0    -32.3    22.6     23.6     tile 10's ``slice_dec`` to ``fec_data[20]``
copies into the tiles       251.9    251.8                      tile reset copy to a bank's clock gate
whole design                -58.8    -52.0    5.6      1.6
=========================== ======== ======== ======== ======== =============================================

The tile's SLVT share rose from 6.2% to 16.5% (1,090 cells moved) and the
top's from 25.3% to 29.5% (1,733), both short of the 35% cap. Every tile
stage and the engine close on thresholds alone, with 0.8 to 26 ps to spare.
The two port paths of the top do not, and every cell on them is already
SLVT:

* ``adc_valid`` is the load enable of every ``adc`` register in all sixteen
  copies, about 4,000 loads across the die. Release 1.3's tree for it has
  12 levels and 334 ps of cells (a ``BUFx2`` drives 21 fF at 120 ps slew),
  where a tree of nine levels of strong buffers would serve. The copies'
  clock also arrives 49 ps before the late-derated mean that the input
  budget counts from.
* The decisions leave the tile through an ``INVx1`` and a ``BUFx3`` into a
  slow wire (107 to 177 ps slew) and three small top buffers. The launching
  tile flop is clocked 56 ps after the early-derated mean.

Both are buffering that release 1.3 never needed at 888 ps, which a layout
repaired at 800 ps redoes. Neither is logic in a stage's per-cycle path.

Decision on the RTL
~~~~~~~~~~~~~~~~~~~

No stage needs an RTL change. The five stages and the engine close on
thresholds in the trial, and the two failing paths are port paths whose
cells and wires the new layouts rebuild. The 18 GBd levels therefore stay
as release 1.3 built them. Should placed timing show the ``adc`` path
still short after the measures below, the fallback is in the layout (a
tree for ``adc_valid`` built by hand, one branch per tile row), and an RTL
change would be taken only if that fails too, since it would rebuild both
grades.

Measures
~~~~~~~~

=============================== =======================================================================
class of path                   measure
=============================== =======================================================================
tile stages, engine             the tile is the 18 GBd grade's netlist, synthesized at 888 ps (7,896
                                cells, 1,147 um2, 3.8% SLVT), which plans 58.3% of the fixed core
                                against the specification's 58%; the top is synthesized at 800 ps
                                with every flavor. In each repair step, before any sizing, cells
                                under the setup margin swap to SLVT by slack (``flow/vt_swap.tcl``),
                                up to 30% of the tile's cells and 32% of the top's, and only then
                                does repair size and buffer
SLVT share at the top           at global route, after power recovery and the repairs behind it, the
                                SLVT cells with the most setup slack go back to LVT down to 33% of
                                the cells as the layout checks count them, and setup and hold are
                                repaired once more with SLVT barred (``flow/power_recovery.tcl``)
``adc_`` inputs                 the top synthesized and repaired at 800 ps, which rebuilds the
                                enable's tree and the sample wires; SLVT hold buffers stay barred
``fec_`` outputs                the tile's decision outputs are constrained with an 8 fF load for
                                the top's wire, so the tile drives it with a stronger cell; the top's
                                buffers are repaired at 800 ps
copies into the tiles           none: 250 ps or more to spare
hold                            repaired at SS and FF as in 1.3, margins unchanged (tile 5 ps,
                                top 10 ps)
=============================== =======================================================================

The outlines are full, so threshold swaps come before sizing. The tile's
cell area has a cap: 64.5% utilization of its core at global route, 1.7
points above release 1.3's 62.8%, which routed without a violation on M2
to M5. A run past it goes back to synthesis (a lower power weight, or less
area recovery), never to a larger outline. The top's channels have room
(28% utilization) and no cap.

Spare clusters keep release 1.3's plan, with the reach that 1.3 missed
held by the floorplan checks: every control register group, the swap
copies beside the tiles included, lies within 30 um of a cluster at the
top and within 25 um in the tile. The farthest register still out of reach
gets a cluster of its group, and the tile's cluster centres stay 10 um
apart where a group's registers allow, which spreads the two clusters
that lay together at its south edge in 1.3 (``slicer_0`` and
``coefficients_1``, 4.5 um apart). Every register of the tile's line
group lies within 10 um of ``slicer_0``, so ``line_0`` stands 7.7 um from
it; their outlines don't overlap. On release 1.3's placements with these
settings the top needs 35 clusters and the tile 7; the 20 GBd layouts
have 35 and 8.

Predictions
~~~~~~~~~~~

Made before the first layout of either level, against release 1.3 (r06):

======================== ===================== ===================== ===================== =====================
figure                   tile 1.3              tile 20 GBd           top 1.3               top 20 GBd
======================== ===================== ===================== ===================== =====================
setup WNS at SS, flat    +29.2                 +0 to +15             +29.2                 -15 to +10 (``adc``)
``ffe_a`` / ``ffe_b``    +30.4 / +42.4         +2 to +15 / +20 to 35
``mix`` / ``slice``      +29.2 / +37.1         +5 to +15 / +3 to +15
``adc`` / ``fec_``                                                   +33.4 / +54.0         -15 to +10 / -10 to +15
engine                                                               positive              0 to +15
hold at FF               +9.7 (top)                                  +9.7                  +5 to +10
SLVT share               6.2%                  20 to 30%             25.3%                 29 to 34%
cells                    10,542                10,700 to 11,000      41,303                42,000 to 44,000
cell area vs 1.3                               +1.5 to +3%                                 +1 to +3%
utilization              62.8%                 63.7 to 64.5%         28.2%                 28.5 to 29.0%
wire length (um)         39,426                +1 to +3%             1,001,653             +1 to +2%
overflow at global route none after repair     none after repair     none                  none
power (mW)               4.081                 4.55 to 4.70          97.48                 108 to 112
IR drop                  0.15%                 about 0.17%           2.03%                 2.25 to 2.35%
======================== ===================== ===================== ===================== =====================

Power follows the clock: the same workload makes the same transitions a
cycle, so internal and switching power grow by 888.9/800, 11%, and SLVT
adds leakage (0.01 mW in the tile at 6% SLVT, seven times that at the SS
corner). Sizing adds a few percent of capacitance. The IR drop follows the
current.

Closure
~~~~~~~

The tile's decisions have 135 ps of the period (665 ps outside), which
still leaves the top 42 ps more than the tile's share at 888 ps would. At
120 ps the tile missed on them, because the decision flops launch about
20 ps after the mean arrival that the budget counts from (run g02). The
tile is the 18 GBd tile's netlist laid out at 800 ps (run g04): it plans
58.3% of the fixed core and places 57.6%, the floorplan check holding it
to the specification's 58%, and it closed at +3.6 ps in the flow, on a
decision output. The top, synthesized at 800 ps against that tile's
model, read -54.9 ps at its repair stage on the ``adc_valid`` enable,
short of the plan's go/no-go there (review V1); global routing with its
repair closed it at +13.2 ps, so it was routed, and the fallback for
``adc_valid`` was not built (run g05). Its SLVT share is bounded at 33% at
global route. No RTL changed, and the 18 GBd levels stay as release 1.3
built them.

From sign-off and the own checks (runs g04 and g05; the release run r08
rebuilt the same layouts), against release 1.3 (runs s05 and r06):

=============================== ============== ============== ============== ==============
figure                          tile 1.3       tile 20 GBd    top 1.3        top 20 GBd
=============================== ============== ============== ============== ==============
setup WNS at SS, sign-off (ps)  +29.8          +14.5          +31.7          +10.0
setup TNS at SS (ps)            0              0              0              0
flat ``adc`` / ``ffe_a`` (ps)   -              -              +33.4 / +30.4  +14.0 / +23.4
flat ``ffe_b`` / ``mix`` (ps)   -              -              +42.4 / +29.2  +14.4 / +25.2
flat ``slice`` / ``fec_`` (ps)  -              -              +37.1 / +54.0  +17.0 / +30.7
hold at FF, sign-off (ps)       +5.6           +5.1           +9.7           +9.3
hold at FF, flat (ps)           -              -              +5.6           +6.5
SLVT share                      6.2%           17.6%          25.3%          32.6%
planned utilization of the core 58.3%          58.3%          -              -
cells placed                    10,542         10,618         41,303         43,875
cell area (um2)                 1,447.5        1,449.5        7,695.2        8,146.0
utilization                     62.8%          62.9%          28.2%          29.8%
wire length (um)                39,426         39,713         1,001,653      1,000,579
edges over adjusted capacity    2              1              5              9
power, workload (mW)            4.081          4.710          97.48          116.11
internal                        2.185          2.562          17.11          23.25
switching                       1.885          2.125          14.92          17.24
leakage                         0.011          0.023          0.151          0.270
clock tree                      0.345          0.424          5.14           5.96
sixteen tiles                   -              -              65.30          75.35
IR drop                         0.146%         0.128%         2.03%          2.25%
=============================== ============== ============== ============== ==============

The top's figures of power by group are its own cells; its total counts
the sixteen tiles too. The edges over capacity are those that global
routing leaves over its adjusted capacity after repair, each by one track
and each with free tracks on its layer, so no net detours; detailed
routing ended with no violation at either level. The utilization of the
top is of its rows outside the tiles.

The stage balance from flat timing at SS is 11.2 ps (``adc`` +14.0 to
``mix`` +25.2), against 13.2 ps at 888 ps. The ``adc`` stage is the
tightest: its worst path is a sample bit from ``adc_data`` into tile 4's
copy of ``adc_head_n``, 450 um from the west pins. The replication check
finds the same 3,216 copies as the 18 GBd grade, in the own rebuild and in
``runs/replication_g20.tsv``.

Power came out above the prediction (4.710 mW against 4.55 to 4.70 for a
tile, 116.11 against 108 to 112 for the top). The clock ratio gives 11%,
and the rest comes from what the shorter period buys: internal power of
the tile rose 17% and that of its tree 23%, with nearly three times the
SLVT cells and the cells that repair sized up at 800 ps, and leakage rose
twofold. The top's own cells drew 40.76 mW against 32.18. The IR drop
followed the current, inside its predicted range.

The tile's 6_final layout is in ``doc/tile_g20_spares.png`` with its eight
spare clusters outlined, none overlapping; the top's in
``doc/layout_g20.png`` and ``doc/layout_g20_spares.png`` (35 clusters).
