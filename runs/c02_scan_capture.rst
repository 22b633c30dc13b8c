c02: scan capture at both levels
================================

The scan check used to shift a pattern through every chain of the routed
netlists without ever capturing, so nothing showed that the flops take
their functional D with ``scan_en`` low, that capture passes through the
clock gates, or that the chain map gives each flop's place and inversion
correctly. ``scripts/check_scan.py`` now follows the shift with four capture
cycles, alternately with the resets released and asserted. An asserted reset
opens the clock gates of the loads that it forces (the tiles' coefficient
banks, the shadows), and the random states open and close the others.

For each capture the tail of the shift pattern loads a random value into
every register bit, and every copy made by replication gets its register's
value. With ``scan_en`` low, ``test_mode`` high and the other inputs random,
``core_clk`` rises once and ``hclk`` 1 ns later. The chains are then unloaded
while the next state is loaded. The expected value of each flop comes from
the RTL, not from the netlist. A second bench writes the same state into the
RTL's registers (named by the synthesis register tables and the top's
replication report), applies the same inputs and edges, and reads the
registers back. The twelve flops off the chains at the top (synchronizers
and the reset synchronizer) are copied into the RTL as the netlist holds
them before each edge. Every unloaded flop must equal its RTL register.

The netlist's own D, sampled before the edge, would have been the simpler
reference, but a D pin tied to a constant captures exactly what it presents
and would pass. The bench still samples D and prints it beside a mismatch.

Results on the routed tile and top (stage 6_final):

=========== ========== ============================= ======================= =========
level       flops      changed at the edge, 1 to 4   clock gates open and    wall time
                                                     closed in some capture
=========== ========== ============================= ======================= =========
eq_tile     858        320, 311, 150, 423            6 of 7                  2.2 s
blackthorn  26,967     9,582, 10,798, 6,964, 9,518   118 of 161              20 s
=========== ========== ============================= ======================= =========

::

    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 4 captures
    clock gates: 118 of 161 seen open and closed, 5 never open, 38 never closed
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26967 flops match the RTL after 4 captures

Before and after, with the top's time including the netlist written from
its database:

============ ======================== ==========================================
             before                   after
============ ======================== ==========================================
checked      shift through each chain shift, then four captures compared with
                                      the RTL in every flop on a chain
tile time    0.9 s                    2.2 s
top time     4.6 s                    20 s
============ ======================== ==========================================

Bad inputs
----------

Each trial used a netlist edited outside the repository. The top's
trial ran the script with the make target's arguments, because the target
writes the top's netlist afresh from its database.

Tile, with ``scan_en`` replaced by a constant 1 at its input buffer, so
shift works and capture takes the scan input::

    capture 1 chain  0  MISMATCH: 209 flops, such as u_bank_threshold.bank_coef[60]$_DFF_P_ captured 1, RTL 0, netlist D 1
    SCAN FAIL: chain 0 captures 209 flops unlike the RTL in capture 1; chain 1 captures 199 flops unlike the RTL in capture 1; ...

Tile, with the D pin of ``g_component[2].u_ffe.ffe_a_columns[36]`` tied
to 0::

    capture 4 chain  0  MISMATCH: 1 flop, such as g_component[2].u_ffe.ffe_a_columns[36]$_DFF_P_ captured 0, RTL 1, netlist D 0
    SCAN FAIL: chain 0 captures 1 flop unlike the RTL in capture 4

Top, with the enable of ``u_shadow_5.u_gate_ffe`` tied to 1::

    capture 3 chain 45  MISMATCH: 54 flops, such as u_shadow_5.shadow_ffe_n[186]$_SDFF_PP1_ captured 0, RTL 1, netlist D 0
    SCAN FAIL: chain 45 captures 54 flops unlike the RTL in capture 3; chain 46 captures 61 flops unlike the RTL in capture 3

Not checked
-----------

* Each capture sees a flop's D at one value, so a D stuck at the value that
  the random states expect in all four captures passes. The cut D above
  was caught in capture 4 only.
* Every top-level clock gate was seen open and closed. Of the tiles' gates
  at the top, 69 of 112 were, 38 were never closed (among them every
  tile's ``u_bank_ffe`` gate) and 5 never opened. In the tile run
  ``u_gate_mix`` was never closed.
* The clocks rise one after the other, so paths between ``core_clk`` and
  ``hclk`` are checked in that order only.
* The simulation has no timing (zero-delay cells, no SDF), so capture
  timing in test mode is not part of this check.
* The RTL's assertions are off in the reference bench, since a random state
  need not be reachable. The 27 registers that synthesis removed as unused
  stay unknown in the RTL, and the twelve flops off the chains are copied,
  not checked.
