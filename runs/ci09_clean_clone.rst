ci09: CI on a clean clone of 28a1c4e, with the formal checks
=============================================================

Commit 28a1c4e, which adds ``make formal`` to ``make ci`` and the formal
tools to ``.ci/run``'s list, was cloned afresh into a folder of the
machine's cache, and ``.ci/run`` ran with an empty environment but
``PATH`` and with an empty ``HOME``. Scripted formal runs of one core each
and edits ran beside it. It exited 0 after 1,222 s (20.4 minutes).

Every verdict was PARTIAL with every check run passing; the lock check is
not applicable in a clone outside the project's tree::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-MIXED-1 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-MIXED-2 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-MIXED-3 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the mixed reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown
    FORMAL-CONTROL PASS: ... (proof PASS, 3 s; judged case reached, 9 s)
    FORMAL-CONTROL-FAULT PASS: the control proof fails on an engine whose capture ignores the hold (proof FAIL: assertion cancel_hold fails, 10 s)
    FORMAL-MUTANT-110 PASS: ... (separate_idle, shared_busy, shared_loads_off, shared_but_k proved; separate_any, shared_any fail as they must)
    FORMAL-K-CLEAR-LAST PASS: ... (same)
    FORMAL-MUTANT-FAULT PASS: the step proofs fail on a copy that never clears k (separate_idle, shared_loads_off fail)
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...

Run c05 quotes the formal lines in full. The top's bench reported 108.11
Gb/s, latency 5 cycles and 81 aligned swaps on the workload.
