Blackthorn-SVR verification
===========================

The design is checked against :doc:`specification` in three ways: a
bit-exact reference model with its own unit tests, a self-checking
testbench of the top written from the specification, and the project's own
checks of what the sign-off command does not measure.

Reference model
---------------

``model/blackthorn_model.py`` holds the tile datapath, the swap and bank
timing, the fabric register file and the RLS engine, each in the integer
form of the specification. ``model/test_model.py`` checks it against
worked examples (unit gains, rounding ties, saturation, Gray code, the
first word after reset) and the RLS update against a double-precision
inverse QR-RLS. ``model/make_cases.py`` writes the cases in ``tests/cases``
that the testbench reads.

Testbench
---------

``tb/blackthorn_tb.sv`` drives the top at its pins. Commits and engine
writes cross clock domains, so the bench keeps every core state the
specification allows and drops those that the outputs rule out. Every
output word must be the decisions of one whole coefficient set under a
surviving state. ``tb/README.rst`` describes the runs.

============== ============================================================
run            what it shows
============== ============================================================
workload       every word of the model's stream bit-exact under swaps and
               alternating commits; throughput and latency figures
swap           refused periods, commits in every phase of periods 5 and 6,
               period 0
rls            bring-up on a rotated, PDL-impaired channel; weights, factor
               and counts bit-exact with the model; loss of light; saturation
rls_review     threshold-only commit, inverse commit during an update, the
               hold with swaps stopped, commits swept across the engine write
core_reset     core reset in traffic, around a swap, during a pending commit,
               and the first access after it
reset_sweep    core reset in each hclk cycle of a commit and a snapshot read
fabric_reset   fabric reset across a commit and a snapshot read, both resets
               together, the first access after it
staging        back-to-back staging writes after COMMIT at every phase
bus            register map, byte lanes, undefined bits, error responses
============== ============================================================

The RTL carries its own assertions, among them the R12 bound on the RLS
update, which every run exercises.

Own checks
----------

``make checks`` runs the scan shift simulation through every chain at both
levels, a four-state reset simulation of the RTL, flat timing across the
hierarchy at SS and FF, the stage-balance report, the replication
comparison with a clean rebuild and the layout metrics (SLVT share,
utilization, clock insertion and skew, latency from the bench). Each check
was seen to fail on a hand-made bad input; ``runs/c01_checks.rst`` lists
them.

Known weaknesses
----------------

* The four-state reset check cannot see a bank that misses its reset load.
  The bank clock gates' enables are unknown for the first edges after
  power-up, and a 0 to X edge on a gated clock loads the bank in four-state
  simulation, so the reset set arrives anyway. The gate-level runs from
  random two-state starts in the sign-off command cover this case.
* The workload runs with the engine off, so that every word can be checked
  against the model's fixed sets. The power figure therefore leaves out the
  engine's activity, which only the two RLS runs exercise.
* Scan is not exercised by the testbench; the scan shift simulation covers
  shift only, not capture.
* The bench treats the engine as idle from 63 edges after a capture, where
  the specification gives 64 cycles as a bound; its own stimulus drives a
  word invalid rather than rely on the earlier edge.
