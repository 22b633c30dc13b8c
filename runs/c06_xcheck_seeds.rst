c06: the mixed clock gate model of the reset check with 32 seeds
================================================================

The third model of the four-state reset check (run c04) drew its gates'
openings with three seeds, a weakness listed in ``doc/verification.rst``.
Each seed's run takes about half a second, so ``XCHECK_SEEDS`` in
``scripts/checks.mk`` now defaults to 1 to 32, which ``make xcheck``,
``make checks`` and CI run.

On the RTL (a clean clone of f2eb324 with the new ``scripts/checks.mk``),
``make xcheck xcheck-fault`` took 20.7 s and printed::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-MIXED-1 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    ... (seeds 2 to 31 the same)
    XCHECK-MIXED-32 PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (27 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the mixed reset check fails on a threshold bank without its reset load
    XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown

Seeds 33 to 35 passed as well. On a copy of the RTL with the threshold bank
without its reset load (``tests/faults/bank_reset_load.patch``), the mixed
run failed with every seed from 1 to 35, each with ``decisions unknown
after reset`` in its log; ``make xcheck-fault`` keeps requiring seed 1 to
fail.

The mixed model still tries 32 sequences of openings, not every one.
