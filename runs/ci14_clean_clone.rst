ci14: CI on a clean clone with the 20 GBd checks, alone on the machine
======================================================================

Commit d76f8f7 was cloned afresh into a folder of the machine's cache, and
``.ci/run`` ran with an empty environment but ``PATH`` and with an empty
``HOME``, with no other run on the machine. It exited 0 after 982 s (16.4
minutes), against 19.4 minutes alone in ci12 before the 20 GBd grade.

A first attempt at 53e5b6b failed after 1,009 s: its ``ci-g20`` target ran
``signoff run --only lock`` on each 20 GBd level, which in a clone without
the locked files judges nothing, and such a run fails::

    SIGNOFF FAIL eq_tile_g20 (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

d76f8f7 runs the early check, which holds the lock check, on the placed
g20 tile and on the synthesized g20 top instead. In the project's tree the
lock check passes inside both. The second attempt's sign-off verdicts::

    SIGNOFF PARTIAL eq_tile_g20 (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn_g20 (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...

The reset checks with their planted faults, the formal checks with theirs
and the pin plan's six cases passed as in ci12. The tile's layout to
placement and its pin plan test ran twice, once for each target that needs
them, which costs about a minute.
