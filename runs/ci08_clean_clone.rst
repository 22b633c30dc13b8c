ci08: CI on a clean clone of 355aa7f
====================================

Commit 355aa7f (release 1.2's sources with the mixed clock gate model of
the four-state reset check, run c04) was cloned afresh into a folder of the
machine's cache, and ``.ci/run`` ran with an empty environment but ``PATH``
and with an empty ``HOME``. One to three formal runs of the RLS engine
(run c05's trials, one core each) ran beside it. It exited 0 after 1,201 s
(20.0 minutes), against 18.3 minutes alone in ci07.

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
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...

The top's bench reported 108.11 Gb/s, latency 5 cycles and 81 aligned
swaps on the workload. It is the first full CI run on 82c1e5c and 355aa7f,
which had been checked only with ``make xcheck xcheck-fault`` in a fresh
clone.
