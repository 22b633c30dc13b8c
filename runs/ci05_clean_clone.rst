ci05: CI on a clean clone with the ECO's function checks
========================================================

Commit 7f6b1dd was cloned afresh, ``build/`` linked to a new empty folder,
and ``.ci/run`` ran with an empty environment but ``PATH`` and an empty
``HOME`` (``env -i PATH=$PATH HOME=<empty folder> sh .ci/run``). It exited 0
after 1,275 s (21.3 minutes). The ECO's power re-run and ``make
checks-eco`` of run e01 were running on the machine at the same time, so
the time is an upper bound.

CI now runs ``signoff run --only lock,design,bench,coverage,mutants`` on
three configurations side by side (``eq_tile``, ``blackthorn`` and
``blackthorn_eco1``, the last on the ECO's patched copy, which ``make
eco-src`` writes), after the model's unit tests and the four-state reset
checks, and beside the tile's layout through placement, the early
sign-off of both levels and the top's floorplan check. Every verdict was
PASS or, for the ``--only`` and ``--early`` runs, PARTIAL with every
check run passing::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    SIGNOFF PARTIAL eq_tile (not signed off): 5 passed; not run: design, bench, coverage, ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: placement; not run: ...
    SIGNOFF PARTIAL eq_tile (not signed off): 5 passed; not run: gatesim, size, equiv, ...
    SIGNOFF PARTIAL blackthorn (not signed off): 5 passed; not run: gatesim, size, equiv, ...
    SIGNOFF PARTIAL blackthorn_eco1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The first two are the early runs, the last three the function checks. CI took 14.6 minutes without the ECO's checks
(ci04), so they stay in CI, near the 20 minutes asked for.
