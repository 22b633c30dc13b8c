ci07: CI on a clean clone, alone on the machine
===============================================

Commit 277d4b6 (release 1.2's sources, with record r04) was cloned afresh
into a folder of the machine's cache, and ``.ci/run`` ran with an empty
environment but ``PATH`` and with an empty ``HOME``, with no other run on
the machine. It exited 0 after 1,100 s (18.3 minutes), against 24.2
minutes beside a sign-off run in ci06.

Every verdict was PARTIAL with every check run passing; the lock check is
not applicable in a clone outside the project's tree (r04 ran it in a
clone where it applies)::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL eq_tile (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL blackthorn (not signed off): 4 passed; not applicable: lock; ...
