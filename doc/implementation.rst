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
