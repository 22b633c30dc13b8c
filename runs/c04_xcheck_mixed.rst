c04: the four-state reset check with a clock gate that opens on some unknown edges
==================================================================================

The reset check took an unknown clock gate enable as opening on every
edge (the design's model) or on none (the strict model, run c03), not a
gate that opens on some unknown edges and not on others, as silicon may.
``tests/xcheck/ICGx1_ASAP7_75t_R_mixed.sv`` takes that case: each time the
gate's latch closes on an enable that is not known, the gate draws from a
32-bit linear feedback sequence of its own whether it opens; a known enable
behaves as in the library cell, and the gated clock is always known. Each
gate's sequence starts from a hash of the run's seed and the gate's place
among the instances (``tests/xcheck/xcheck_seed_pkg.sv.in``, which
``scripts/checks.mk`` writes into the run's folder with the seed).
``make xcheck`` runs it after the two other models with seeds 1, 2 and 3
(``XCHECK_SEEDS``), and ``make xcheck-fault`` needs the mixed run with
seed 1 to fail on the threshold bank without its reset load.

Counted once, in a scratch copy of the model with counters, on the RTL of
release 1.2: 161 gates, 209 draws on unknown enables, 107 of them opened
(seed 1). The counters are not part of the committed model.

Results on the RTL of release 1.2 at 82c1e5c (``make xcheck xcheck-fault``, 3.6 s)::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-MIXED-1 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-MIXED-2 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-MIXED-3 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the mixed reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown

Before the make rules were written, the mixed model ran by hand with seeds
1 to 5 on the RTL and on the copy with the bank fault: every seed passed
on the RTL and failed on the fault, with::

    ERROR: .../tests/xcheck/blackthorn_xcheck_tb.sv:128: decisions unknown after reset: XX4eXXXxXX7bXXXxXX0fXXXx

With no seed given, ``make xcheck-mixed XCHECK_SEEDS=`` fails
(``XCHECK-MIXED FAIL: no seed given``). Three seeds are three sequences of
openings, not all of them; the list of weaknesses in
``doc/verification.rst`` says so.
