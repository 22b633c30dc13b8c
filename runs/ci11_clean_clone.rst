ci11: CI on a clean clone of 6415299
====================================

Commit 6415299 (the formal checks with R12, the swap-window grant and a
planted fault for each assertion; the mixed reset check with 32 seeds; the
scan check with sixteen captures, which CI does not run) was cloned afresh
into a folder of the machine's cache, and ``.ci/run`` ran with an empty
environment but ``PATH`` and with an empty ``HOME``. ``make checks`` ran
beside it for its first five minutes. It exited 0 after 1,285 s (21.4
minutes).

Every check that ran passed: the reset check (three models, 32 mixed seeds,
three planted faults), the formal checks (run c07 quotes their lines), and
the PARTIAL sign-off verdicts::

    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...

The top's bench reported 108.11 Gb/s, latency 5 cycles and 81 aligned
swaps on the workload; the tile's 6.757 Gb/s and latency 4. The commits
after 6415299 change records and documents only.
