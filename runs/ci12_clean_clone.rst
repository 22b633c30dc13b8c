ci12: CI on a clean clone of 092c579, alone on the machine
==========================================================

Commit 092c579 (the sources, checks and records of run r05) was cloned
afresh into a folder of the machine's cache, and ``.ci/run`` ran with an
empty environment but ``PATH`` and with an empty ``HOME``, with no other
run on the machine. It exited 0 after 1,165 s (19.4 minutes), against
18.3 minutes in ci07 before the formal checks and the 32 reset seeds were
added.

Every check that ran passed: the reset check (three models, 32 mixed
seeds, three planted faults), the eight formal lines of run c07 (four
proofs passing, each planted fault failing on its assertion), and the
PARTIAL sign-off verdicts::

    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...
