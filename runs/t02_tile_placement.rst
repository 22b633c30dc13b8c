t02: first placement of the tile
================================

The first timing-driven placement of the 9-tap tile missed by 4.9 ps at SS.
The worst paths ran through long chains of FAx1 full adders in the ffe_a
carry-save tree, which the synthesis had chosen for area and which placed
wires slowed further.

Two fixes were tried on the synthesized netlist:

================================ ============ ===========
change                           placed WNS   area
================================ ============ ===========
none                             -4.9 ps      1,023 um2
5% late derate in synthesis      +29.0 ps     +0.7%
FAx1 barred                      +39 ps       +31%
================================ ============ ===========

The derate was kept: it prices the loss that placement brings at about the
sign-off derate, for almost no area. Worst slack by stage after the fix:
ffe_a +29.0, ffe_b +34.6, mix +42.8, slice +46.1 ps, 17 ps apart. The
placed design passed the equivalence check against the RTL and the early
sign-off run (lock, placement, sdc, constrained, exceptions).
