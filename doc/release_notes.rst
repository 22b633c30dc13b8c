Blackthorn-SVR release 1.0
==========================

Release 1.0 is the receive equalizer of one lane of a Stokes-vector optical
DSP as a hard block on ASAP7: sixteen hardened ``eq_tile`` instances under
the control top ``blackthorn``, 378.54 x 189.27 um, with the core clock at
1.125 GHz (constrained at 0.888 ns) and the AHB-Lite register file on a
500 MHz fabric clock. It was built and signed off from a clean checkout of
commit 8626702 in run r01 (``runs/r01_release.rst``), which names the
release. Commit 3c3a410 adds only documents and the records of that run.

Figures
-------

================================== ============================= ==========================
item                               specification                 release 1.0
================================== ============================= ==========================
throughput                         at least 108 Gb/s             108.11 Gb/s
latency                            at most 14 cycles             5 cycles
swaps aligned in all tiles         every swap                    81 of 81 in the workload
top setup at SS / hold at FF       at least 0                    +23.8 ps / +9.4 ps
tile setup at SS / hold at FF      at least 0                    +26.8 ps / +3.7 ps
stage balance, post-route          within 120 ps                 17.1 ps
static IR drop                     top 2.5%, tile 0.5%           2.10%, 0.126%
power, sustained workload          none                          102.8 mW
SLVT share                         at most 35%                   top 30.5%, tile 8.6%
cells, synthesized                 about 150,000 in all          148,932
================================== ============================= ==========================

Views
-----

``make`` writes the views to ``build/handoff``. The abstract and the timing
models are also committed in ``views/``, and sign-off holds them equal to
the views of every build. :doc:`integration` explains how to use them.

============================== ==================================================
view                           contents
============================== ==================================================
``blackthorn.gds``             the top merged with the tiles
``blackthorn.lef``             outline, signal pins on M4 (west, east) and M5
                               (south), M1 to M8 blocked over the outline and
                               the keep-out, supply pins on M9
``blackthorn_SS.lib``,         timing models of the ``func`` mode, each corner
``_TT.lib``, ``_FF.lib``       written in a session of its own
``blackthorn_*_arrival.txt``   the mean register clock arrival at each corner,
                               from which the port budgets count
``blackthorn.v``               the top's netlist with the tile's
``blackthorn_*.spef``,         parasitics at SS, TT and FF for both levels
``eq_tile_*.spef``
``blackthorn_func.sdc``,       the constraints of the two modes
``blackthorn_shift.sdc``
============================== ==================================================

Known limits
------------

* The timing models carry no derates, so they read the ports up to 48 ps
  better than sign-off at SS. :doc:`integration` asks the chip for 50 ps of
  setup at SS and 15 ps of hold at FF beyond what the models show, or for
  timing from the netlist and SPEF.
* The models cannot carry the reset synchronizer's cut hold check, so
  ``core_rst_n`` shows a hold miss in the models alone. The chip must cut
  that check and keep the reset's minimum length.
* The models cover the ``func`` mode only. ``scan_en``, ``test_mode``,
  ``scan_out[32]`` to ``[47]`` and ``ahb_htrans[0]`` have no arcs, and the
  abstract has no antenna values.
* The top's setup margin is +23.8 ps, on ``adc_valid`` to the far-east
  ``adc`` copies.
* The locked ``cells`` ceilings are read by sign-off as planned sizes, so
  they admit more than the specification's plan (``signoff/pending``,
  lock-cells).

Test weaknesses
---------------

:doc:`verification` (Known weaknesses) lists them. In short, the four-state
reset check cannot see a bank that misses its reset load (both testbenches
and the gate-level runs do), the deferral of an engine write by the swap
window is exercised in ``rls_review`` alone, the workload's words after the
engine's first write are checked against the testbench's own arithmetic
rather than the model's, the scan capture sees each flop's D at one value
only, and two mutants in the RLS engine survive the top's testbench
(``rtl/rls_engine.sv`` lines 553 and 631) within the sign-off bars.

After release 1.0
-----------------

These commits follow release 1.0 and leave the layout and the views unchanged:

* ``rls_review`` reads tributary 1's weights right after the limit case's
  first full-scale update and catches the lane-1 rounding mutant (run m02).
  A clean rebuild of that commit gave the release layout byte for byte and
  SIGNOFF PASS at both levels, also in the release runs; the top's mutants
  read 30 of 30 and 19 of 20 (run r02).
* The four-state reset check runs a second time with a strict clock gate
  model, in which only a known enable passes an edge, and
  ``make xcheck-fault`` shows that run failing on a threshold bank without
  its reset load. CI runs both (run c03).
