c01: the project's own checks on bad inputs
===========================================

Each own check was run once on a bad input edited outside the
repository, and failed as it should. The good builds of that moment (the
routed tile, the top at repair) passed the scan, reset and replication
checks.

Scan shift, tile, with one chain flop's scan enable tied low::

    chain  0  flops  429  inversions  465 (inverting)  MISMATCH: no shift length fits, 0 unknown bits
    SCAN FAIL: chain 0 does not shift as traced

Scan shift, tile, with one flop bypassed::

    SCAN FAIL: 1 scan flops of eq_tile are on no chain, such as ffe_a_swap$_SDFF_PP0_

Scan shift, top, with two of u_tile_3's scan inputs crossed::

    SCAN FAIL: scan_out[7] traces back to scan_in[6], not scan_in[7]

Four-state reset, with the shadow's reset write of the inverse removed::

    ERROR: tests/xcheck/blackthorn_xcheck_tb.sv:93: decisions unknown after reset: xxxxxxxxxxxxxxxxxxxxxxxx
    XCHECK FAIL: the simulator exited 1

A bank of the tile without its reset load was also tried, and the reset
check passed on it: see the known weaknesses in doc/verification.rst.

Flat timing, balance and metrics, on a sign-off folder whose top netlist and
parasitics were the placed top without a clock tree, and a tile report
edited to a latency of 15 cycles::

    FLAT FAIL: setup WNS at SS is -21157.7 ps; hold WNS at SS is -17151.5 ps; ...
    BALANCE FAIL: the stages' slack spreads over 8125.6 ps
    METRICS FAIL: the bench latency of the eq_tile run is 15 cycles; ...

Replication, with one row of the report dropped and one copy moved to
another tile::

    REPLICATION FAIL: the builds differ in 3 copies

Results on the good builds: tile chains 2 x 429 flops, top 48 chains with
26,967 flops (chains 0 to 31 through the tiles), XCHECK PASS, and 3,216
copies reproduced exactly by a clean rebuild of the top.
