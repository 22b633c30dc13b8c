ci15: CI on a clean clone of release 1.5's documents
====================================================

Commit 5d6f43f, whose build inputs are those of release 1.5 (bc4a131),
was cloned afresh into a folder of the machine's cache, and ``.ci/run``
ran with an empty environment but ``PATH`` and with an empty ``HOME``. It
exited 0 after 1,479 s (24.7 minutes). It was not alone on the machine:
the release run r08 signed off the 20 GBd top beside it with 12 cores, so
the time is not comparable with ci14's 16.4 minutes alone.

The sign-off verdicts, all partial runs as the ``ci`` target asks::

    SIGNOFF PARTIAL eq_tile_g20 (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn_g20 (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...

The model's tests (with KINV's divisor now held to ten places), the reset
checks with their planted faults, the formal checks with theirs, the
18 GBd tile's layout to placement with its floorplan check (58.3% planned
against 58%) and the pin plan's six cases passed. The 20 GBd tile was
placed for its early check; CI does not run its floorplan check.
