c07: R12 and the swap-window grant in the formal control proof
===============================================================

The control proof of ``make formal`` (run c05) gains two properties of the
RLS engine in the environment that the top gives it:

* ``update_in_slot``: R12 of the specification, every update ends within a
  slot of its capture, the write that waits out a swap window included.
  ``rtl/rls_engine.sv`` asserts it as ``update_ends_in_slot``, which the
  benches check in every run, but the formal tool's reader of the RTL
  leaves the RTL's concurrent assertions out, so the harness states it
  again from the engine's own ``update_age`` and ``update_end``.
* ``no_grant_in_window``: no engine write is granted inside the swap
  window. The benches see a write deferred by the window in ``rls_review``
  alone (``doc/verification.rst``, Known weaknesses).

Each of the four assertions now has a planted change that must break it,
and each fault runs with that assertion alone (the wrapper's ``CHECKS``
parameter), since with all four checked the proof engine reports the first
that it breaks: in ci10 the late write broke ``idle_load`` first.

Results in CI run ci11 on a clean clone of 6415299 (``make formal``)::

    FORMAL-CONTROL PASS: an inverse commit that cancels an update holds the engine idle two cycles, an idle edge with a load of k on is followed by an idle cycle with every load of k off, every update ends within a slot (R12) and no engine write is granted in the swap window (proof PASS, 10 s; judged case reached, 8 s)
    FORMAL-CONTROL-FAULT PASS: the control proof fails on an engine whose capture ignores the hold (proof FAIL: assertion cancel_hold fails, 6 s)
    FORMAL-CONTROL-FAULT PASS: the idle step of the control proof fails on the same engine (proof FAIL: assertion idle_load fails, 17 s)
    FORMAL-CONTROL-FAULT PASS: the control proof fails on an engine that asks for its write too late to end within the slot (proof FAIL: assertion update_in_slot fails, 12 s)
    FORMAL-CONTROL-FAULT PASS: the control proof fails on an arbiter that grants an engine write inside the swap window (proof FAIL: assertion no_grant_in_window fails, 4 s)
    FORMAL-MUTANT-110 PASS: ... (separate_idle, shared_busy, shared_loads_off, shared_but_k proved; separate_any, shared_any fail as they must)
    FORMAL-K-CLEAR-LAST PASS: ... (same)
    FORMAL-MUTANT-FAULT PASS: the step proofs fail on a copy that never clears k (separate_idle, shared_loads_off fail)

=============================== ===================================== =====================
planted change                  assertion                             counterexample, frames
=============================== ===================================== =====================
``capture_without_hold.patch``  ``cancel_hold``                       66
``capture_without_hold.patch``  ``idle_load``                         194
``write_step_late.patch``       ``update_in_slot``                    129
``engine_write_in_window``      ``no_grant_in_window``                123
(``tests/faults``)
=============================== ===================================== =====================

The cover trace reached the case that ``idle_load`` judges at cycle 70.
The same lines, with the scan, reset, flat timing, balance, metrics and
replication checks, passed in ``make checks`` on release 1.2's build at
6415299 (4 minutes 55 seconds).

Limits: ``no_grant_in_window`` follows from the arbiter's own equation, so
its proof says little beyond it, and its planted fault is the arbiter
change; R12 is proven for the engine with its environment's inputs free,
not with the register file and core control in front of it. Neither
changes how often the benches meet a deferred write.

Which form of the clear the survivor is
---------------------------------------

The proofs cover every form of mutant 110 in which a load of ``k`` wins
over the idle clear, not a form that drops the clear altogether. As a
probe, outside sign-off and the make targets, the top's bench ran its
``rls`` run (``+test=rls +seed=3``, in the project's simulator from a
random two-state start) on copies of the RTL with
``k_never_cleared.patch`` and with ``mutant_110.patch``, and on the RTL:

=============================== ==============================================
RTL                             ``rls`` run
=============================== ==============================================
as committed                    BENCH PASS, 9,491 core edges
``mutant_110.patch``            BENCH PASS
``k_never_cleared.patch``       BENCH FAIL, 12 errors, the first at core edge
                                357 (decisions of case word 60)
the clear of ``k[0]`` only      BENCH FAIL (also in ``workload`` and
dropped (``!busy && i != 0``)   ``rls_review``)
the same for ``k[1]``           BENCH FAIL (also in ``workload`` and
                                ``rls_review``)
the same for ``k[2]``           BENCH FAIL (also in ``workload`` and
                                ``rls_review``)
=============================== ==============================================

The bench catches every form that drops a clear, and sign-off's survivor
passed every run, so the survivor is none of them, which leaves the forms
in which a load wins over the clear, the ones the proofs cover. The
one-``k[i]`` copies were written in the probe's folder only. The probe ran
in a different simulator from sign-off's and is not part of any check.
