c05: formal checks of the RLS engine for the top's surviving mutant
====================================================================

Mutant 110 of the top's mutant draw (``rtl/rls_engine.sv:632``, "busy
stuck at 1 in ``k[i] <= '0;``, in the logic of ``u_engine.k``", as
sign-off's mutants check reports it) survives every bench run. Until this
run the reason rested on reasoning and a probe in the RTL: the mutant loads
``k`` on an idle edge only after an inverse commit cancels an update, and
the hold that the commit sets keeps a capture from the next edge. ``make
formal`` now proves that the mutant changes no output of the engine
(``doc/verification.rst``, Formal checks of the RLS engine, gives the
argument). The RTL, the testbench and the mutant draw are unchanged.

What runs
---------

``scripts/run_formal.py`` copies the engine's sources into a run folder
under ``build/checks/formal`` and applies the patches of
``tests/cases/formal`` to copies of ``rtl/rls_engine.sv``.

* ``control``: ``tests/formal/rls_engine_env.sby``, task ``prove``
  (``abc pdr``, unbounded) and task ``cover`` (``smtbmc`` with yices, 110
  cycles), on the design's engine with the top's ``swap_ctrl`` and
  ``shadow_arbiter`` and every other input free.
* ``step``: ``tests/formal/engine_expose.ys`` writes the next-state
  function of each engine (registers as inputs ``NAME.q``, next values as
  outputs ``NAME.d``); ``step_separate.ys`` and ``step_shared.ys`` build a
  miter of the design's and the changed copy's functions and run four
  ``sat`` proofs and two checks that must fail.

Results
-------

In CI run ci09 on a clean clone of 28a1c4e (``make formal``, about 80
seconds of the run)::

    FORMAL-CONTROL PASS: an inverse commit that cancels an update holds the engine idle two cycles, and an idle edge with a load of k on is followed by an idle cycle with every load of k off (proof PASS, 3 s; judged case reached, 9 s)
    FORMAL-CONTROL-FAULT PASS: the control proof fails on an engine whose capture ignores the hold (proof FAIL: assertion cancel_hold fails, 10 s)
    FORMAL-MUTANT-110 PASS: mutant 110 and the design agree in every output and next state but k, and in k too unless the engine is idle with a load of k on; in the idle cycle after, they agree whatever k holds (separate_idle, shared_busy, shared_loads_off, shared_but_k proved; separate_any, shared_any fail as they must)
    FORMAL-K-CLEAR-LAST PASS: the same holds where every load of k wins over the idle clear (separate_idle, shared_busy, shared_loads_off, shared_but_k proved; separate_any, shared_any fail as they must)
    FORMAL-MUTANT-FAULT PASS: the step proofs fail on a copy that never clears k (separate_idle, shared_loads_off fail)

The cover trace reached the judged case at cycle 70 after the reset; the
planted capture fault failed ``cancel_hold`` in frame 66.

Seen to fail
------------

* The control proof on ``capture_without_hold.patch``: a counterexample
  (above).
* The step proofs on ``k_never_cleared.patch``: ``separate_idle`` and
  ``shared_loads_off`` fail (above).
* On every run, ``separate_any`` (an unchanged copy with a ``k`` of its
  own, no condition) and ``shared_any`` (the changed copy, no condition)
  must fail, and did; a pass there would show that the comparison misses
  the change.
* While the check was written, a miter built with ``-ignore_gold_x``
  reported equal next states for the mutant in every state, which is
  false; the two must-fail checks above were added because of it, and the
  miter is built without that option.
* A control run that counted the reset edge's own cycle reached the cover
  goal at cycle 1 from the arbitrary power-up state; the goal now needs two
  cycles after the last reset edge.

Tried and left out
------------------

Direct proofs of equal outputs on a miter of the two whole engines in the
same environment (both copies starting from the same all-zero state) gave
no answer:

======================================================= ========================
method                                                  end
======================================================= ========================
``abc pdr`` (sby)                                       stopped after 40 minutes
ABC ``&scorr`` then ``pdr``                             stopped after 39 minutes
                                                        (frame 21)
ABC ``dprove``                                          undecided after 998 s
``smtbmc`` induction, depth 2, with the equality of     stopped after 30 minutes
every register but ``k[1]`` as lemmas                   in the first step
======================================================= ========================

The two-part proof replaces them. Its limits: it compares the engine in
the environment of the swap strobe generator and the shadow write arbiter,
with the other inputs free, not the whole top; the mutant is written in RTL
from sign-off's description of it, and the wider form
``k_clear_last.patch`` covers any form in which a load of ``k`` wins over
the idle clear, but not one that drops the clear (which the step proofs
reject); and the step from the proofs to equal outputs is the induction
written in ``doc/verification.rst``, not a run.
