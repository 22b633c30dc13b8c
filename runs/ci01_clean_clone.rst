ci01: CI on a clean clone
=========================

``.ci/run`` ran on a clean clone of commit 10ecfa3, with a bare
environment (no FLOW_HOME or PDK_ROOT, a HOME of its own). The first
attempt, on the commit before, failed only because signoff/pending still
held the tile's mutants row after the bench began to catch them::

    FAIL  mutants      2 of 3 items passed
          fail pending/all: nothing fails under the pending row eq_tile:mutants:all: remove the row

With the row removed the run passed (exit 0) in about 18 minutes:

============================================== ===============================
step                                           result
============================================== ===============================
model unit tests                               42 passed
top: lock, design, bench, coverage, mutants    PARTIAL, all four run pass
tile: lock, design, bench, mutants             PARTIAL, all run pass
tile flow through placement, floorplan check,  pass
equivalence of synthesized and placed netlists
early sign-off, tile (placed DEF)              PARTIAL, all run pass
early sign-off, top (synthesized netlist)      PARTIAL, all run pass
============================================== ===============================

The lock check reads N/A in a clone without the locked originals beside
it; in the project's checkout it passes.
