Blackthorn-SVR integration
==========================

``blackthorn`` goes into the chip as a hard block of 378.54 x 189.27 um on
ASAP7. It holds the sixteen ``eq_tile`` instances and the control logic of
one lane's receive equalizer, takes the ADC deserializer's samples on its
west edge and gives the decisions to the FEC decoder on its east edge. The
register file, the resets and the scan ports are on the south edge. Its
behaviour is in :doc:`specification` and its ports and registers in
:doc:`interface`.

``make handoff`` builds everything the chip needs in ``build/handoff``.
Figures on this page name their source. The clean builds s01 and s02 and
the release build r01 rebuilt this layout byte for byte (the same
``6_final.def`` and ``6_final.v``), so figures of the layout hold for all of
them. Those marked p03 or p04 come from
the runs of that name in ``runs/`` on the top routed at commit f5bf28f with
the tile of run t05. Figures marked "views" come from ``make handoff`` on
the same layouts.

Outline and pins
----------------

The outline is a 2:1 rectangle with its origin at the southwest corner
(:doc:`implementation`, Top outline). All 862 signal pins sit on the edge
named below, 0.084 um deep and 0.024 um wide. The positions are those of
the pins stage of p03.

=========================== ===== ===== ===== ===================================
ports                       edge  layer pins  position along the edge (um)
=========================== ===== ===== ===== ===================================
``adc_data``                west  M4    576   y 0.636 to 138.588, by sample from
                                              north to south
``adc_valid``               west  M4    1     y 69.756
``core_clk``                west  M4    1     y 69.516
``fec_data``                east  M4    96    y 11.052 to 178.140
``fec_valid``               east  M4    1     y 70.572
``scan_in``, ``scan_out``   south M5    96    x 12.156 to 366.204
``ahb_*`` inputs            south M5    52    x 184.380 to 223.836
``hclk``                    south M5    1     x 224.652
``hresetn``                 south M5    1     x 225.420
``ahb_*`` outputs           south M5    34    x 226.572 to 251.772
``core_rst_n``              south M5    1     x 254.076
``scan_en``                 south M5    1     x 254.844
``test_mode``               south M5    1     x 255.612
=========================== ===== ===== ===== ===================================

The block routes its signals on M1 to M7 and carries its supply on M8 and
M9. The abstract therefore blocks M1 to M8 over the whole outline. M9
holds the supply pins, where the chip's bumps land.

Keep-out
--------

The northwest corner, x 0 to 50 um and y 139.27 to 189.27 um, is a keep-out
that isolates the ADC's sampling-clock PLL (:doc:`specification`,
Floorplan). The routed block holds no cells, signal wires, vias or supply
straps there. The M9 straps west of x = 50 um end at y = 138.27 um, the M8
straps in those rows begin at x = 53.568 um or later, and no bump lies over
the corner. The routed top's check (``scripts/check_top_final.tcl`` on the
layout of p03) found no cell and no wire or via of any net or of the grid
inside it.

The abstract blocks the keep-out on M1 to M8 like the rest of the outline,
so the chip places and routes nothing there. M9 and the pad layer over the
keep-out are free in the abstract. A chip flow that is to put the PLL's own
wiring over the corner needs a copy of the abstract with the keep-out cut
out of the obstructions, and the isolation it then gives is for the PLL's
designer to judge.

Power
-----

The supply pins are the block's M9 straps, 22 for VDD and 22 for VSS, each
1.6 um wide. They run the full height at a pitch of 17.28 um for each net,
VSS at x = 4.0 + 17.28 k um and VDD 8.64 um east of it. The M8 straps below them run
east to west at the same pitch. Both come from ``flow/blackthorn/pdn.tcl``.
The straps reach the tiles' M5 supply pins through M7 and M6.

The static IR budget is 3% of the supply, shared as 2.5% in the top and
0.5% in each tile (:doc:`specification`, Floorplan). The top's share is
the drop in its own grid from the bumps. The measured drops assume the
supply bumps of ``signoff/blackthorn.toml`` (``[power]``), each a 16 um pad
that feeds its strap at five points 4 um apart:

====== ================================ ============================ =====
net    bump centres x (um)              bump centres y (um)          bumps
====== ================================ ============================ =====
VDD    29.92 + 51.84 i, i = 0 to 6      16.875, 68.715, 120.555      21
VDD    81.76 + 51.84 i, i = 0 to 5      172.395                      6
VSS    55.84 + 51.84 i, i = 0 to 6      42.795, 94.635               14
VSS    107.68 + 51.84 i, i = 0 to 5     146.475                      6
====== ================================ ============================ =====

Each rail's bumps lie on a 51.84 um square grid, three strap pitches, with
VSS offset by half a pitch in x and y. The bumps that would reach over the
keep-out are left out.

======================== ======= ======== ======================
drop                     budget  measured source
======================== ======= ======== ======================
top's grid from bumps    2.5%    2.10%    s02 (sign-off ``ir``)
inside a tile            0.5%    0.126%   s02 (sign-off ``ir``)
======================== ======= ======== ======================

The top's figure is at the bench's workload power of 102.8 mW, with the RLS
engine running (s02, ``runs/signoff.csv``). The chip's package and its supply up to the bumps
are outside the 3%. Bumps placed elsewhere, or fewer of them, invalidate
the figure, and the top's drop must then be analysed again with the chip's
bump map as the sources.

Clocks
------

``core_clk`` (888 ps, 1.125 GHz) runs the data path, the shadow copies and
the RLS engine, and ``hclk`` (2000 ps, 500 MHz at most) runs the AHB-Lite
register file. The two are asynchronous. Their crossings are handshakes
through two-flop synchronizers, and the constraints give them no fixed
phase. In scan shift both run at 100 MHz. Either clock may stop while its
reset is high. A transfer or handshake in flight completes when the clock
runs again.

Each clock enters on one pin and the block carries its own tree. The
insertion delays below are from the clock pin. In p03 the pin was driven
through a BUFx4_ASAP7_75t_R, which the sign-off constraints place on
every input, while the views are measured from the bare pin.

=================================== ================ ================
insertion (ps)                      SS               FF
=================================== ================ ================
top's registers, p03                408.4 to 438.9   267.2 to 295.9
top's registers, mean, p03          424.4            278.8
top's registers, mean, views        411.0            273.0
tiles' clock pins, p03              259.0 to 278.9   171.2 to 189.6
tiles' registers, p03               408.8 to 430.8   261.8 to 281.5
``hclk`` registers, mean, p03       128.5            75.3
``hclk`` registers, mean, views     99.4             64.3
=================================== ================ ================

Inside each tile the tree adds about 150 ps at SS, the difference of the
two tile rows above. The top's tree is built so that its own registers
meet the tiles' registers (:doc:`implementation`, Clock tree at the top). At TT the views
give a mean of 323.2 ps for ``core_clk`` and 77.1 ps for ``hclk``. Each
model also carries the spread of its clock tree as ``min_clock_tree_path``
and ``max_clock_tree_path``, 383.2 to 435.0 ps for ``core_clk`` at SS and
248.9 to 297.1 ps at FF for a sharp edge at the pin.

Port budgets
~~~~~~~~~~~~

The port budgets of ``constraints/blackthorn_func.sdc`` count from the
mean clock arrival at the block's registers, not from the clock pin, so
that the block's insertion delay is not spent from them.

=============================== ========= ========= ================================
ports                           max (ps)  min (ps)  clock
=============================== ========= ========= ================================
``adc_data``, ``adc_valid`` in  320       0         ``core_clk``
``fec_data``, ``fec_valid`` out 400       0         ``core_clk``
``ahb_*`` in and out            1000      0         ``hclk``
``hresetn`` in                  500       0         ``hclk``
``core_rst_n`` in               88        0         ``core_clk``, see Resets
``scan_in``, ``scan_out``       444       0         the chain's clock
=============================== ========= ========= ================================

The budgets assume a BUFx4_ASAP7_75t_R driving each input and 4 fF on each
output (``signoff/blackthorn.toml``), and 27 ps of setup and 8 ps of hold
uncertainty. The 320 ps of an ``adc`` input hold the chip's clock-to-output
and wire up to the pin, and the 400 ps of a ``fec`` output hold the chip's
wire and setup time beyond the pin.

For these budgets to hold, the chip's registers that launch the samples and
capture the decisions must be clocked together with the block's registers,
at the mean arrival after the edge reaches the block's ``core_clk`` pin
(411.0 ps at SS and 273.0 ps at FF, views). A chip register
that is clocked later or earlier moves the budget by the same amount. The
block's own slack bounds how far it may stray:

======================= ============================ ==================================
chip register           may be clocked later by      may be clocked earlier by
======================= ============================ ==================================
launching ``adc_*``     23.8 ps (setup at SS, p04)   11.8 ps (hold at FF, p04)
capturing ``fec_*``     50.2 ps (hold at FF, p04)    91.1 ps (setup at SS, p04)
======================= ============================ ==================================

The same holds for the bus master's registers against the mean ``hclk``
arrival, where the block keeps 404.4 ps of setup at SS and 11.2 ps of hold
at FF on its inputs (p04).

Resets
------

``core_rst_n`` is asserted asynchronously at any time and released through
the two-stage ``reset_sync``, whose output clears the core domain
synchronously because ASAP7's scan flops have no reset pin. ``hresetn`` is
synchronous to ``hclk`` and clears the fabric registers directly. Both
clears are synchronous, so each clock must run while its reset is low. The
resets need no order: each clears only its own domain (:doc:`specification`,
Resets). At power-up both are held, and the fabric answers an access that
needs the core with ERROR until the core has left reset.

============== ===================== =================================================
reset          minimum length        first use after release
============== ===================== =================================================
``core_rst_n`` 8 ``core_clk`` cycles Released between edges n - 1 and n, the core
               and 3 ``hclk``        acts from edge n + 2 and the tiles from n + 3.
               cycles                The first word on the pins is captured on
                                     edge n + 2. STATUS.CORE_IN_RESET reads 0 at most
                                     four ``hclk`` cycles after the release, and
                                     accesses that need the core are taken from then.
``hresetn``    6 ``hclk`` cycles     The first transfer after ``hresetn`` rises is
                                     taken.
============== ===================== =================================================

``hresetn`` drives HREADYOUT and HRESP within the cycle it is sampled, so it
must arrive within 500 ps of the mean ``hclk`` arrival, not the bus's
1000 ps. ``core_rst_n`` into the synchronizer is bounded by one core period
and has no hold or removal check there. Its other paths pass the test-mode
bypass and are timed as if the pin changed 88 ps after the mean clock
arrival. In test mode the bypass takes ``core_rst_n`` straight to the core
domain, so the tester controls the reset from the pin.

Scan
----

The block has 48 scan chains, each of one clock domain. Chains of the
tiles come from t05 and those of the top from p03.

========== ================================== ============ =============
chains     flops                              clock        per chain
========== ================================== ============ =============
0 to 31    tile k has chains 2k and 2k + 1    ``core_clk`` 429
32 to 46   the top's core domain              ``core_clk`` 835 or 836
47         the top's fabric domain            ``hclk``     707
========== ================================== ============ =============

In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks
run at 100 MHz. The tester drives and samples every pin within 3000 ps of
the mean clock arrival of its domain (``constraints/blackthorn_shift.sdc``).
The clock gates take ``scan_en`` on their test pin. In mission mode both are
held at 0 and ``scan_out`` reads 0 on the top's own chains 32 to 47. The two
flops of each synchronizer are not on any chain.

Registers
---------

The register file is an AHB-Lite slave with a 12-bit byte address and 32-bit
registers, listed in :doc:`interface` (Registers), with the rules for
requests that meet and the software sequence for a commit. The chip maps
the 4 KB window at an address of its own. ``ahb_htrans[0]`` is read by
nothing, because a transfer is taken on HTRANS[1] alone.

Views
-----

``make handoff`` writes the views from the routed layouts after the view
check and the model timing below have run.

================================= ====================================== ========= ===========================================
file                              content                                corners   written by
================================= ====================================== ========= ===========================================
``blackthorn.gds``                the top merged with the tiles' layout  -         ``flow/blackthorn/gds_merge.py``
``blackthorn.lef``                outline, signal pins on their edge     -         ``flow/blackthorn/views_abstract.tcl``
                                  and layer, supply pins on M9, M1 to
                                  M8 blocked
``blackthorn_CORNER.lib``         timing model in functional mode        SS TT FF  ``flow/blackthorn/views.tcl``, a session
                                                                                   for each corner
``blackthorn_CORNER_arrival.txt`` mean register arrival of each clock    SS TT FF  ``flow/blackthorn/views.tcl``
                                  from its pin (ps)
``blackthorn.v``                  the top's netlist after the tile's     -         ``flow/eq_tile/final.tcl`` and
                                                                                   ``flow/blackthorn/final.tcl``
``blackthorn_CORNER.spef``        the top's nets                         SS TT FF  ``flow/blackthorn/final_report.tcl``
``eq_tile_CORNER.spef``           the nets inside a tile                 SS TT FF  ``flow/eq_tile/final_report.tcl``
``blackthorn_func.sdc``,          the constraints of the two modes       -         ``constraints/``
``blackthorn_shift.sdc``
================================= ====================================== ========= ===========================================

Each model is written from the functional constraints without their
``set_driving_cell`` lines, with the corner's extracted parasitics, and
alone in its session. A driving cell on the clock pin would be counted
into every arc, and a session with several corners loaded would give the
fast model the slow clock-to-output delays. The models hold no derates.
``scan_en``, ``test_mode`` and ``scan_out[32]`` to ``scan_out[47]`` have
no arcs, because the functional mode holds them constant, and neither has
``ahb_htrans[0]``, which nothing reads. Shift timing at the chip must
therefore come from the shift constraints on the netlist.

The constraints source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival`` and name two cells inside the block
(``u_reset_sync.stage_*``), so they apply to the block's netlist, not to
the model. For timing across the block from the netlist, read
``blackthorn.v`` with the kit's Liberty, link ``blackthorn``, read
``blackthorn_CORNER.spef`` and then ``eq_tile_CORNER.spef`` with
``-path u_tile_k`` for each of the 16 tiles. The hand-off of p03,
loaded so at SS, gave parasitics to every driver except 38 unconnected carry
outputs.

``make top-check-views`` compares the abstract with the floorplan's
reports and each model's pins with the netlist's ports
(``scripts/check_views.py``)::

    check: outline           pass  378.540 x 189.270 um
    check: pin_sides         pass  862 signal pins, 97 east M4, 187 south M5, 578 west M4
    check: supply_pins       pass  VDD 22 and VSS 22 straps, all on M9
    check: obstructions      pass  M1 to M7 blocked over the outline and the keep-out 0 139.27 50 189.27
    check: liberty_pins      pass  blackthorn_SS.lib: 862 pins, the netlist's 862 ports
    check: liberty_pins      pass  blackthorn_TT.lib: 862 pins, the netlist's 862 ports
    check: liberty_pins      pass  blackthorn_FF.lib: 862 pins, the netlist's 862 ports
    check: all view checks pass

It was seen to fail on a copy of the abstract with ``hclk`` moved to the
north edge and a copy of the FF model with ``fec_valid`` renamed
``fec_vld``::

    check: pin_sides         FAIL  2 problems, such as hclk not on the south edge; hclk moved from 224.652 0.042
    check: liberty_pins      FAIL  2 problems, such as fec_valid missing; fec_vld not a port
    check: the views FAIL

Timing from the models
----------------------

``make top-views-timing`` times each model at SS and FF as a single
instance in a wrapper whose ports carry the functional constraints: the
drivers, loads, derates, case analysis and budgets
(``flow/blackthorn/views_timing.tcl``). The model counts from the clock pin,
so each budget is moved by that corner's mean arrival, which places the
chip's registers where the previous section asks. The table compares the
worst slack of each port group with the block's sign-off of p04, whose
reports list the worst path of each endpoint.

=============== ============== ============== ============== ==============
ports           setup SS,      setup SS,      hold FF,       hold FF,
                model (ps)     p04 (ps)       model (ps)     p04 (ps)
=============== ============== ============== ============== ==============
``adc_data``    +73.1          +29.9          +26.3          +11.8
``adc_valid``   +72.0          +23.8          +26.0          +17.5
``ahb_*`` in    +432.0         +404.4         +4.6           +11.2
``hresetn``     +372.1         +372.7         +23.5          +28.3
``core_rst_n``  +98.5          +67.0          -27.2          +29.0
``scan_in``     +102.2         +61.8          +5.4           +11.6
``fec_data``    +49.1          +91.1          +36.3          +50.2
``fec_valid``   +164.2         +208.3         +80.4          +94.1
``ahb_*`` out   +326.0         +372.7         +28.4          +28.3
``scan_out``    +72.2          +114.7         +55.8          +69.7
=============== ============== ============== ============== ==============

The block's sign-off figures are +23.8 ps of setup at SS, on ``adc_valid``,
and +9.4 ps of hold at FF on a scan path inside the top, which no model
shows. From the models the worst input setup at SS reads 48.2 ps better than
sign-off and the outputs read up to 46.7 ps worse. Both come from the
derates. The model's checks are not derated, while the block's input paths
were, and the chip's 5% falls on each output's whole clock-to-output arc,
tree included. With the derates held off the model's instance, in a trial run
outside the make targets, the outputs came within 12.1 ps of sign-off at SS (``fec_data``
+87.9 ps) and FF (``fec_data`` hold +52.8 ps). At FF the inputs' hold reads
up to 14.5 ps better or 6.6 ps worse than sign-off. When timing from the
models, the chip should therefore keep 50 ps of setup at SS and 15 ps of
hold at FF beyond what they show on the block's inputs, or time the block
from the netlist and parasitics.

The negative hold on ``core_rst_n`` is the removal check of the reset
synchronizer's flops, which the block's constraints cut. The model cannot
carry that exception into the synchronizer's cells, so the chip must cut
the hold check at the block's ``core_rst_n`` pin with a
``set_false_path -hold``. That also hides the reset's other paths, so the chip must drive
``core_rst_n`` so that it changes no earlier than the block's mean
``core_clk`` arrival, the minimum budget of 0, which the block's sign-off
covers (+29.0 ps at FF, p04).

Release 1.1
-----------

Release 1.1 is release 1.0's layout with a functional ECO
(:doc:`implementation`, Release 1.1: the functional ECO): the sticky flag
ENGINE_STATUS[4] CLIPPED and ID 0x42540002 (:doc:`interface`). ``make
handoff`` writes 1.1's views from the ECO's database into
``build/handoff``, and ``make handoff-1.0`` writes release 1.0's into
``build/handoff-1.0``. The abstract and the three timing models of 1.1 are
committed in ``views/eco1/``, and those of 1.0 stay in ``views/``. What
the chip sees:

* Outline, pins, pin order, keep-out, supply pins and bumps are 1.0's.
  ``views/eco1/blackthorn.lef`` is equal to ``views/blackthorn.lef``, which
  ``make eco-check-views`` checks on every build, and sign-off's
  ``frozen`` check holds the ports, pins, pin order and outline to 1.0's
  final layout.
* No cell of 1.0 moved. 38 cells and the new flop's two hold buffers were
  placed in fill, 7 gates of the old cones went, and the clock tree keeps
  its cells; the new flop is one more sink of an existing leaf.
* The mean register clock arrivals (``blackthorn_*_arrival.txt``) are
  1.0's at SS, TT and FF, so the port budgets stand as above.
* Scan chain 41 (a core chain) has 836 flops instead of 835: the new flop
  sits in it between two of the engine's weight registers. Chains 32 to
  46 still hold 835 or 836 flops, and the top's longest chain stays 836.
* The timing models differ from 1.0's only where the change touched: the
  worst ``ahb_*`` output setup at SS reads 317.0 ps in the model against
  326.0 ps, and the ``core_rst_n`` setup 84.6 ps against 98.5 ps. Every
  other port group reads as in 1.0 within 0.2 ps
  (``make eco-views-timing``).
* Netlist, SPEF and GDS are the ECO's. Tiles are unchanged.

Figures of the ECO against release 1.0, from the final reports of each
database at the same commit (``build/blackthorn/reports`` and
``build/eco1/reports``) and from sign-off (runs e01 and s03):

=================================== ============== ==============
figure                              1.0            1.1
=================================== ============== ==============
cells placed (no taps, no fill)     43,799         43,832
setup at SS, report (ps)            +28.7          +28.7
setup through the new cells, SS     -              +163.6
hold at FF, report (ps)             +10.1          +10.1
shadow bus setup at SS (ps)         +55.0          +41.2
sign-off setup at SS (ps)           +23.8          +22.1
sign-off hold at FF (ps)            +9.4           +9.4
power, workload (mW)                102.76         102.76
static IR drop                      2.10%          2.10%
=================================== ============== ==============

Sign-off's setup figure moves by 1.7 ps with the same data path
(``adc_valid`` to the far-east ``adc`` copies): it counts the input
budget from the register nearest the mean clock arrival, and the new flop
moved that mean. The budgets in the arrival files round to the same
values.

The worst setup at SS into the shadow copies falls from +55.0 to +41.2 ps.
That path runs from ``core_rst_n`` through the core's reset logic to the
copies' synchronous reset, and the new flop's clear reads one of its nets
(``_10823_``, the output of ``_25063_``), which gains two pins and 18.9 um
of wire: ``_25063_`` is 9.6 ps slower and its next stages 4.2 ps. It stays
above the block's worst path.

Not checked
-----------

* The model timing covers SS and FF only, not TT. (The abstract and the
  three models are committed in ``views/``, and sign-off's ``rebuilt``
  check holds each build's views equal to them.)
* The abstract has no antenna values, so a chip net into the block can break
  an antenna rule that the chip's own check does not see.
* No LVS or DRC was run on the abstract against the GDS. The GDS is the one
  that the block's sign-off checked (p04).
* The models are of the functional mode only, hold no derates and cannot
  carry path exceptions into the block's cells.
* The IR drop is for the bump map above alone, and current density was not
  checked because ASAP7 gives no limits.
* Crosstalk from the chip's wiring beside or over the block and the PLL's
  isolation by the keep-out were not analysed.

Release 1.2
-----------

Release 1.2 is a new build from the sources with release 1.1's function
and lower power (:doc:`implementation`, Release 1.2: power recovery). For
the chip, nothing changes at the pins: the abstract ``views/blackthorn.lef``
is release 1.0's, byte for byte, and the tiles are release 1.1's. What
changes is inside the top:

* The top's registers in the RLS engine, the register file and core
  control that hold most cycles sit behind 238 clock gates that synthesis
  inferred. Their test pins are on ``scan_en``, so scan is as before: 48
  chains, the longest 836 flops.
* Cells with spare setup slack were moved from SLVT to LVT and registers
  to x1. The SLVT share of the top fell from 30.5% to 26.6%.
* The clock tree was built again. The mean register clock arrivals, from
  which the port budgets count (``blackthorn_*_arrival.txt``), moved:

  ========= ============== ==============
  corner    1.1 core_clk   1.2 core_clk
  ========= ============== ==============
  SS        411.0 ps       372.7 ps
  TT        -              291.3 ps
  FF        273.0 ps       245.0 ps
  ========= ============== ==============

  ``hclk`` reads 106.8 ps at SS (1.1: 99.4 ps). The chip's registers that
  launch the samples and capture the decisions must be clocked at the new
  mean arrival, which is 38.3 ps earlier at SS than in 1.1.

* The timing models are new (``views/blackthorn_{SS,TT,FF}.lib``). Their
  slack against the port budgets, from ``make top-views-timing``, without
  derates:

  ============ ============== ============== ============== ==============
  group        setup SS (ps)  hold SS (ps)   setup FF (ps)  hold FF (ps)
  ============ ============== ============== ============== ==============
  adc_data     72.6           59.3           242.3          24.4
  adc_valid    65.0           57.5           196.2          33.9
  ahb inputs   385.3          13.4           682.6          4.8
  hresetn      357.6          72.3           414.3          36.1
  fec_data     63.9           88.9           231.2          33.7
  fec_valid    153.9          192.0          306.6          94.7
  ahb outputs  202.1          82.9           414.3          39.2
  ============ ============== ============== ============== ==============

  As in 1.0, the models cannot carry the reset synchronizer's cut hold
  check, so ``core_rst_n`` reads a negative hold in them (-26.0 ps at SS);
  sign-off times the synchronizer's way with its exception and passes.

Power and timing of 1.2 against 1.1, from sign-off (runs s04 and r03/w01):

=================================== ============== ==============
figure                              1.1            1.2
=================================== ============== ==============
power, workload, tiles included     102.76 mW      98.94 mW
top's own cells                     36.02 mW       32.20 mW
setup slack at SS                   +22.1 ps       +25.7 ps
hold slack at FF                    +9.4 ps        +9.5 ps
IR drop                             2.10%          2.02%
port-register skew                  -              17.4 ps
cells placed, top                   43,832         39,796
=================================== ============== ==============

``make handoff`` writes 1.2's views to ``build/handoff``. Release 1.1's
views are rebuilt from its commit, ef8b451, and 1.0's from 8626702.
Release 1.2 is not signed off: its power goal is open (README, Open items).

Release 1.3
-----------

Release 1.3 is a new build from the sources with release 1.2's function.
It carries spare cells in both levels for metal-only fixes, holds the
tile's pins by a pin plan, and synthesizes the tile with a price on power
(:doc:`implementation`, Release 1.3). For the chip:

* The pins do not change. The top's abstract ``views/blackthorn.lef`` is
  release 1.0's byte for byte, and the tile's abstract equals release 1.2's.
* The top holds 30 spare clusters of 31 cells each (930 cells,
  101.0 um2): eight beside the RLS engine, the register file, core control
  and swap control, and 22 in the channels between tiles. Each tile holds
  six (186 cells, 20.2 um2). Every spare is named
  ``spare_<cluster>_<cell>_<n>``, its inputs are tied to
  ``spare_<cluster>_tie_lo`` and its outputs are open. The spare flop of
  each cluster is a sink of ``core_clk`` (of ``hclk`` in the register
  file's two clusters) and is on no scan chain. ``reports/spares.txt`` of
  each level's build lists the clusters with their centres.
* A late fix can be made in metal and vias alone by ``make eco-all
  ECO_MODE=metal`` (run e03). Such a fix leaves the cells, their places,
  fill, pins and outline as they are, and with them every base layer. The
  trial of run e03 changed M1 (where vias land on spare pins), M2 to M7 and
  V1 to V6, and left M8, M9, V7 and V8 alone.
* The tree was built again with the spare flops. The mean register clock
  arrivals (``blackthorn_*_arrival.txt``) are ``core_clk`` 374.4 ps at SS,
  290.9 ps at TT and 243.6 ps at FF (1.2: 372.7, 291.3, 245.0), and
  ``hclk`` 104.3 ps at SS (1.2: 106.8 ps).
* The timing models are new. Their slack against the port budgets, from
  ``make top-views-timing``, without derates:

  ============ ============== ============== ============== ==============
  group        setup SS (ps)  hold SS (ps)   setup FF (ps)  hold FF (ps)
  ============ ============== ============== ============== ==============
  adc_data     71.1           54.3           237.0          31.2
  adc_valid    67.9           67.6           208.5          35.7
  ahb inputs   422.9          25.0           702.6          8.7
  hresetn      379.8          48.7           425.8          24.3
  fec_data     55.7           78.9           213.1          31.0
  fec_valid    163.6          192.1          297.1          103.9
  ahb outputs  296.7          63.7           425.8          29.0
  ============ ============== ============== ============== ==============

  As before, ``core_rst_n`` reads a negative hold in the models (-37.2 ps
  at SS), since they cannot carry the reset synchronizer's cut hold check.

Power and timing of 1.3 against 1.2, from sign-off (runs s05 and s04):

=================================== ============== ==============
figure                              1.2            1.3
=================================== ============== ==============
power, workload, tiles included     98.94 mW       97.48 mW
each tile                           4.1715 mW      4.0813 mW
top's own cells                     32.20 mW       32.18 mW
setup slack at SS                   +25.7 ps       +31.7 ps
hold slack at FF                    +9.5 ps        +9.7 ps
IR drop                             2.02%          2.03%
port-register skew                  17.4 ps        15.6 ps
cells placed, top                   39,796         41,303
=================================== ============== ==============

``make handoff`` writes 1.3's views to ``build/handoff``. Release 1.3 is
not signed off: release 1.2's power goals stay open (README, Open items).

Release 1.4: the 20 GBd grade
-----------------------------

Release 1.4 adds a second speed grade of the block for 20 GBd optics. The
same RTL, function, pins and outline run with the core clock at 1.25 GHz
(800 ps), so a lane carries 120 Gb/s. A chip takes either grade in the
same place of its floorplan:

=================================== ========================== ==========================
item                                18 GBd (``blackthorn``)    20 GBd (``blackthorn_g20``)
=================================== ========================== ==========================
``core_clk``                        888 ps                     800 ps
``hclk``                            2.0 ns                     2.0 ns
throughput, latency                 108.108 Gb/s, 5 cycles     120.000 Gb/s, 5 cycles
abstract                            ``views/blackthorn.lef``   the same file, byte for byte
timing models                       ``views/blackthorn_*.lib`` ``views/g20/blackthorn_*.lib``
hand-off folder                     ``build/handoff``          ``build/handoff_g20``
constraints                         ``blackthorn_func.sdc``,   ``blackthorn_g20_func.sdc``,
                                    ``blackthorn_shift.sdc``   ``blackthorn_g20_shift.sdc``
port budgets                        adc 320 ps in, fec 400 ps  the same
                                    out, AHB 1.0 ns
workload power, tiles included      97.48 mW                   116.11 mW
static IR drop, bumps on M9         2.03%                      2.25%
=================================== ========================== ==========================

The 18 GBd grade is release 1.3's layout, rebuilt byte for byte. The
20 GBd grade is a layout of its own, release 1.5's (runs g04 and g05): the
tiles hold the 18 GBd tile's netlist, placed and repaired at 800 ps at the
specification's 58% utilization, and the top was synthesized and placed
again at 800 ps, with more SLVT cells (tile 17.6%, top 32.6%) and 35 spare
clusters at the top and eight in each tile. The spare cells follow the
same names and rules as in release 1.3. Release 1.4's 20 GBd layout had
its tile at 59% and is replaced; its pins, abstract and function are the
same.

``make handoff GRADE=g20`` writes the 20 GBd views: the merged GDS, the
abstract, the timing models at SS, TT and FF, the netlist with the tile's,
SPEF of both levels at each corner and the constraints of both modes. The
shift mode is the 18 GBd grade's, at 100 MHz.

The chip's clock and the block's arrivals change with the grade. The mean
register clock arrivals, from which the port budgets count
(``blackthorn_*_arrival.txt``), are ``core_clk`` 354.0 ps at SS, 275.2 ps
at TT and 230.6 ps at FF (18 GBd: 374.4, 290.9, 243.6), and ``hclk``
116.7 ps at SS (18 GBd: 104.3). The 20 GBd timing models, against the
port budgets at 800 ps and without derates (``make top-views-timing
GRADE=g20``):

============ ============== ============== ============== ==============
group        setup SS (ps)  hold SS (ps)   setup FF (ps)  hold FF (ps)
============ ============== ============== ============== ==============
adc_data     69.2           44.5           206.5          24.8
adc_valid    57.4           50.2           165.7          27.5
ahb inputs   390.1          24.6           688.0          9.2
hresetn      363.1          72.0           420.0          32.7
fec_data     23.6           130.4          155.6          56.9
fec_valid    70.7           202.6          214.4          98.8
ahb outputs  251.4          72.0           420.0          32.7
============ ============== ============== ============== ==============

The models have less setup margin at the ports than the 18 GBd ones
(``fec_data`` 23.6 ps against 55.7 at SS), and sign-off with derates
leaves the top +10.0 ps, on the ``adc`` paths. A chip that times the
20 GBd grade must hold the port budgets exactly: there is no margin to
trade between the chip and the block. As before, ``core_rst_n`` reads a
negative hold in the models (-22.1 ps at SS, -9.8 ps at FF), since they
cannot carry the reset synchronizer's cut hold check.

The supply bumps are those of release 1.3. The static drop rises from
2.03% to 2.25% with the current, inside the top's 2.5%, and the tile's own
drop is 0.13%.
