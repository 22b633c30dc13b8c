c08: scan capture with sixteen cycles
=====================================

The scan check (run c02) ran four capture cycles at each level, two with
the resets released, so a flop's D was compared with the RTL at two random
values at most, and 164 of the top's 399 clock gates were never seen open.
``SCAN_CAPTURE_PAIRS`` in ``scripts/checks.mk`` now gives eight pairs of
captures (resets released, then asserted), sixteen cycles at each level,
and ``scripts/check_scan.py`` also prints where the gates lie that were seen
in one state only.

Run on release 1.2's routed netlists in ``build/`` (SHA-256 of
``6_final.v``: top 16fb4e31...120f, tile 066dc567...2d42, the same as run
r04's), with the sources of this record's commit:

=========== ======== =================== ====================================== ==========
level       captures result              clock gates open and closed / never    wall time
                                         open / never closed
=========== ======== =================== ====================================== ==========
eq_tile     4        SCAN PASS           6 of 7 / - / - (run c02)               2.2 s
eq_tile     16       SCAN PASS           7 of 7 / 0 / 0                         5 s
blackthorn  4        SCAN PASS           204 of 399 / 164 / 31                  20 s
blackthorn  16       SCAN PASS           254 of 399 / 144 / 1                   66 s
=========== ======== =================== ====================================== ==========

::

    clock gates: 254 of 399 seen open and closed, 144 never open, 1 never closed
    clock gates never open: clockgate$_N 144
    clock gates never closed: clockgate$_N 1
    SCAN PASS: 48 chains of blackthorn shift 936 cycles, lengths 429 to 836; 26968 flops match the RTL after 16 captures
    clock gates: 7 of 7 seen open and closed, 0 never open, 0 never closed
    SCAN PASS: 2 chains of eq_tile shift 529 cycles, lengths 429 to 429; 858 flops match the RTL after 16 captures

Every gate seen in one state only is one that synthesis inferred for
release 1.2 (``clockgate$_N``, 238 of them, for the register file and the
engine). Their enables need a register-file write to one address or an
engine step, which a random state meets rarely, so the capture compares
those registers' hold path only. The RTL-instantiated gates of the tiles,
the shadows and the banks are all seen in both states. With sixteen
captures a flop's D is compared at up to eight random values with the
resets released; a D stuck at the value that all eight expect still passes.

The check's failure modes are unchanged and were seen in run c02.
