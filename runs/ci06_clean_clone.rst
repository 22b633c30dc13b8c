ci06: CI on a clean clone of release 1.2's sources
==================================================

Commit 4fe013f (the sources of release 1.2 with its committed timing
models) was cloned afresh, ``build/`` linked to a new empty folder, and
``.ci/run`` ran with an empty environment but ``PATH``, the platform's
paths and an empty ``HOME``. It exited 0 after 1,450 s (24.2 minutes),
while the top's sign-off (run s04) and the trial ECO (run e02) ran on the
machine, so the time is an upper bound.

CI runs the model's unit tests, the four-state reset checks with both
planted faults, ``signoff run --only lock,design,bench,coverage,mutants``
on ``eq_tile`` and ``blackthorn`` side by side, and the tile's layout
through placement with the early sign-off of both levels and the top's
floorplan check. The ECO's function checks left CI with the ECO, whose
patches are in the sources. Every verdict was PARTIAL with every check run
passing. The lock check is not applicable in a clone outside the
project's tree::

    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...
