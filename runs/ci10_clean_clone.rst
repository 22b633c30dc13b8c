ci10: CI on a clean clone of 668bacb
====================================

Commit 668bacb (the formal control proof with R12 and the swap-window
grant, and the mixed reset check with 32 seeds) was cloned afresh into a
folder of the machine's cache, and ``.ci/run`` ran with an empty
environment but ``PATH`` and with an empty ``HOME``, beside scan checks of
both levels and formal runs (run c08's and c07's). It exited 0 after
1,447 s (24.1 minutes).

Every check that ran passed: the four-state reset check with its 32 mixed
seeds and its planted faults, the formal checks with theirs, and the
PARTIAL sign-off verdicts as in ci09. The planted late write failed
``idle_load`` there rather than ``update_in_slot``: with every assertion
checked, the proof engine reports the first that it breaks. Since 1c19113
each planted fault runs with the one assertion that it is meant to break
(run c07).
