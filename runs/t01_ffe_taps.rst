t01: FFE_TAPS from the first synthesis
======================================

The tile was synthesized at the slow corner with RVT, LVT and SLVT cells at
7, 9 and 11 taps, with an 888 ps clock and 100 ps port budgets, to set
``FFE_TAPS`` from counted cells against the planned 25,000.

======== ====== ====== ==== ========== ==============================
FFE_TAPS cells  flops  ICGs area (um2) stage slack ffe_a/ffe_b/mix/slice
======== ====== ====== ==== ========== ==============================
7        6,408  753    7    829.3      -20 / -17 / -49 / -41 ps
9        7,177  804    7    927.0      -23 / -33 / -58 / -72 ps
11       7,892  858    7    1,023.4    -54 / -25 / -60 / -73 ps
======== ====== ====== ==== ========== ==============================

The stage figures use ideal clocks and wire loads by fan-out, before any
repair; the layout estimate of the whole block met the clock at every
size.

Every setting is far below the plan. The plan assumed about 300 cells for
each 6 x 8 multiplier and its share of the tree, where radix-4 Booth with
carry-save reduction takes about 100. ``FFE_TAPS`` is set to 11, the
setting nearest 25,000. No logic was added or removed to approach the
figure. The tile outline and the top die were sized again from this count
(:doc:`../doc/implementation`).
