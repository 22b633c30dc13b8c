Blackthorn-SVR verification
===========================

The design is checked against :doc:`specification` in three ways: a
bit-exact reference model with its own unit tests, self-checking
testbenches of the top and of the tile written from the specification, and
the project's own checks of what the sign-off command does not measure.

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
workload       every word valid under swaps of period 24 while the RLS engine
               captures every 64 cycles and writes each update; every word
               bit-exact under the bench's accounts; throughput, latency and
               aligned-swap figures, and the activity for the power figure
swap           refused periods, commits in every phase of periods 5 and 6,
               period 0, then the datapath limits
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

Every swap of the workload is judged tile by tile. Its commits alternate
set A with its mirror image, which changes every decision of every tile, so
each swap is seen landing on the same word in all sixteen tiles (81 with
seed 1). A swap that lands on different words in different tiles fails the
run. Only the words before the engine's first write reaches the tiles are
checked against the model's decisions. The rest are checked against the
bench's own arithmetic. Throughput, latency, aligned swaps and the power
and IR figures all come from this one run (``test=workload,seed=1``).

The tile has its own testbench, ``tb/eq_tile_tb.sv``, which is the tile's
bench in sign-off. It checks ``ffe_y`` and ``dec_data`` on every edge
against a cycle model of the tile built on the testbench's reference
arithmetic. Its eight runs cover the bank loads on every reset edge, the
clearing of the valid and swap lines by reset, the bank loads 0, 2 and 3
edges after ``swap`` with the pins changed on every edge, and rounding
points under steered sets. Its workload, the model's datapath case at full
rate, gives the tile's power. The runs catch all 50 drawn mutants of the
tile, among them the reset of ``ffe_a_swap`` that no output of the top can
show, with 100% line and branch coverage (run s02).

Own checks
----------

``make checks`` runs the scan simulation through every chain at both
levels, a four-state reset simulation of the RTL, flat timing across the
hierarchy at SS and FF, the stage-balance report, the replication
comparison with a clean rebuild and with the committed record
(``runs/replication.tsv``), and the layout metrics (SLVT share,
utilization, clock insertion and skew, latency from the bench), and the
formal checks of the RLS engine (`Formal checks of the RLS engine`_). Each
check was seen to fail on a hand-made bad input; ``runs/c01_checks.rst``,
``runs/c02_scan_capture.rst``, ``runs/c03_xcheck_strict.rst``,
``runs/c05_formal_engine.rst`` and ``runs/c07_formal_r12_window.rst`` list
them.

The four-state reset simulation runs twice, since an enable that is unknown
at power-up may open a clock gate or not. The first run takes the design's
model of the clock gate (``rtl/ICGx1_ASAP7_75t_R.sv``), in which an unknown
enable passes a 0 to X edge that loads the registers behind the gate. The
second takes a strict model (``tests/xcheck/ICGx1_ASAP7_75t_R_strict.sv``),
in which only a known enable passes an edge, so a register becomes known
only on an edge whose enable is known. A third model
(``tests/xcheck/ICGx1_ASAP7_75t_R_mixed.sv``) takes the mixture: at each
edge whose enable is unknown, each gate draws whether it opens from a
sequence of its own, seeded from the run's seed and the gate's place among
the instances, and its gated clock stays known. It runs with seeds 1 to
32 (``XCHECK_SEEDS``, three until run c06); in the RTL's 161 gates the
first seed drew 209 times and opened 107 times (run c04). ``make xcheck-fault`` plants the
threshold bank without its reset load (``tests/faults/bank_reset_load.patch``)
in a copy of the RTL and passes only when the strict run fails on it (run
c03) and the mixed run with seed 1 fails on it too (run c04).

The scan check at each level also runs sixteen capture cycles (four until
run c08), alternately with the resets released and asserted. Each loads a
random state through the chains, pulses ``core_clk`` and then ``hclk`` once
with ``scan_en`` low and ``test_mode`` high, unloads, and requires every
flop to hold what the RTL holds after the same edges from the same state
and inputs. Each capture sees a flop's D at one value only, so a D stuck at
the value that all eight captures with the resets released expect can
pass. In release 1.2's routed top, 254 of the 399 clock gates are seen both
open and closed; 144 never open and 1 never closes, all of them gates that
synthesis inferred for the register file and the engine, whose enables a
random state rarely meets (run c08; with four captures, 204, 164 and 31).
Every clock gate of the tile is seen in both states.

Formal checks of the RLS engine
-------------------------------

Mutant 110 of the top's draw survives every bench run: ``rtl/rls_engine.sv``
line 632, where ``busy`` is stuck at 1 in the idle clear of the gain vector
``k``, so that a load of ``k`` can win over that clear on an idle edge. No
run can catch it, because it changes no output. ``make formal`` (in
``make checks`` and in CI) proves that in two parts, written in
``tests/formal`` and run by ``scripts/run_formal.py``:

* Control, an unbounded proof (``abc pdr``) on the design's engine with the
  swap strobe generator and the shadow write arbiter of the top and every
  other input free, from any power-up state with the core reset held in
  the first cycle: after an edge on which the engine is idle while a load
  of ``k`` is on (``comp1_on``, ``comp2_on`` or ``vec_on``), the engine is
  idle again with every load of ``k`` off. Such an edge follows only an
  inverse commit that cancels an update mid-way, and that commit sets the
  hold, while the swap window, which the commit had to wait out, keeps
  ``swap_d3`` low on the next edge, so no capture can follow. A cover
  trace from the reset must reach that case (it does, at cycle 70), so the
  proof is not vacuous.
* Step, on the two next-state functions, the design's engine and the
  mutant, with each register as an input and its next value as an output
  (``sat`` after ``miter``): with every register shared, every output and
  next value agree while the engine is busy or every load of ``k`` is off,
  and all but the next ``k`` agree in any state; with every register
  shared but ``k``, every output and next value agree in the idle cycle
  with every load off, whatever the two ``k`` hold.

Together they give an induction over the two engines from the same state:
every register but ``k`` is equal, and ``k`` differs only on the cycle after
an idle edge with a load of ``k`` on. The step part keeps that from cycle to
cycle, the control part gives the idle cycle that it needs, and every
output is equal on every cycle. The mutant is written in RTL as
``tests/cases/formal/mutant_110.patch`` (the load of ``k[1]`` by its gain
compensation wins over the clear) after the survivor's description. A wider
form, in which every load of ``k`` wins over the clear
(``k_clear_last.patch``), passes the same proofs, so the result holds for
any form of the mutant in which a load of ``k`` wins over the idle clear.
A form that drops the clear altogether is not covered: the step proofs fail
on it (``k_never_cleared.patch``, below). In a probe the top's ``rls`` run
failed on it and on each form that drops the clear of one ``k[i]``, so the
survivor, which passes every run, is none of those (run c07).

The control proof also holds two properties beside the mutant (run c07):
R12 of the specification, that every update ends within a slot of its
capture, which ``rtl/rls_engine.sv`` asserts as ``update_ends_in_slot`` but
which the formal tool's reader of the RTL leaves out with the RTL's other
concurrent assertions, so the harness states it again; and that no engine
write is granted inside the swap window. The benches see a write deferred
by the window only in ``rls_review`` (`Known weaknesses`_).

Each part fails on a planted change, and each assertion of the control
proof is run alone on the change meant to break it: ``cancel_hold`` and
``idle_load`` on an engine whose capture ignores the hold (counterexamples
of 66 and 194 cycles), ``update_in_slot`` on an engine that asks for its
write at step 63, and ``no_grant_in_window`` on sign-off's planted arbiter
that grants inside the window (``tests/faults/engine_write_in_window.patch``);
the step proofs fail on a copy that never clears ``k``. Two further checks
must fail on every run, and do: the changed copy's next ``k`` differs from the
design's in some state, and an unchanged copy with a ``k`` of its own
differs in some state, so the comparison sees a change where there is one.

Direct proofs of equal outputs on a miter of the two engines were tried
first and gave no answer: ``abc pdr`` was stopped after 40 minutes, and
ABC's signal correspondence followed by ``pdr`` after 39; ABC's ``dprove``
ended undecided after 998 s; an induction with the equality of every
register as lemmas (``smtbmc``, yices) was stopped after 30 minutes in its
first step. They are not part of the check (run c05).

Planted faults
--------------

The design's own hazards are listed as ``[[fault]]`` entries at the end of
both sign-off configurations. For each entry the faults check applies the
patch from ``tests/faults`` to a copy of the project and runs the named
check on that copy and on a clean one. The entry passes when the named run
fails on the faulted copy only.

========================== ========== ================================== ==================
patch                      level      fault                              run that must fail
========================== ========== ================================== ==================
``bank_reset_load``        eq_tile    the threshold bank loads on the    ``reset``, seed 2
                                      swap only, not during tile reset
``swap_late_tile``         blackthorn tile 15 samples ``swap`` one edge  ``workload``
                                      after the other tiles
``factor_wrap``            blackthorn the forgetting product of          ``rls``
                                      ``S[2][2]`` wraps instead of
                                      saturating
``engine_write_in_window`` blackthorn an engine write of the inverse is   ``rls_review``
                                      granted inside the swap window
========================== ========== ================================== ==================

Each entry names the run that judges its hazard most directly, though most
of the faults fail more runs than that. The late swap fails 11 of the top's
12 runs (all but ``rls``), the wrapped factor fails ``rls`` and
``rls_review``, and the bank fault fails all eight runs of the tile's bench.
The engine write in the window fails ``rls_review`` alone, on the RTL's
``no_write_in_window`` assertion. Every fault is caught on the RTL, so no
entry needs a build. Most of the check's time goes into building the bench,
once for each fault and once for the clean copy. The check took 22 minutes
at the tile on one core and 26 minutes at the top on three.

The bank fault was also planted, outside the faults check, in each check that could see it:

====================================== ==================================================
check                                  result with the bank fault
====================================== ==================================================
four-state reset (``make xcheck``)     the run with the design's clock gate
                                       model passes, the strict run fails
                                       (``decisions unknown after reset``)
top's bench                            11 of 12 runs fail, all but ``rls``
tile's bench                           all 8 runs fail
gate-level simulation of the tile      15 of 16 items fail over the two netlists, and
                                       ``workload`` passes from most starts
====================================== ==================================================

The two-state benches start every register at zero, so the bank holds zero
thresholds until the first swap, and the first words after reset match no
set. The fault is listed against the tile's ``reset`` run rather than the
gate-level runs, which would also need both netlists rebuilt.

Known weaknesses
----------------

* Mutant 110 of the top's draw (``rtl/rls_engine.sv`` line 631, line 632
  since release 1.1, ``busy`` stuck at 1 in the idle clear of ``k``)
  survives every run, since it changes no output. That is proven by
  ``make formal`` for the mutant as written in RTL from its description
  and for a wider form (`Formal checks of the RLS engine`_, run c05); the
  proof compares the engine alone, in the environment that the top gives
  it, not the whole top. Until run c05 it rested on reasoning and a probe
  in the RTL. Mutant 28 (lane 1 rounding the weight update as one sum)
  survived until ``rls_review`` read tributary 1's weights right after the
  limit case's first full-scale update, which meets a tie on an odd
  weight.

* The four-state reset check with the design's clock gate model cannot see
  a bank that misses its reset load: the bank clock gates' enables are
  unknown for the first edges after power-up, and a 0 to X edge on a gated
  clock loads the bank, so the reset set arrives anyway. The strict run
  (only a known enable passes an edge) sees it, as do the two-state benches
  and the gate-level runs (see `Planted faults`_), and so does the mixed
  run, where a gate opens on some unknown edges and not on others (run
  c04). The mixed run tries 32 seeds (run c06), not every sequence of
  openings.
* The deferral of an engine write by the swap window is exercised only in
  ``rls_review``. With the window left out of the engine's grant, the
  ``workload`` run still passes, although the engine writes there under
  swaps of period 24, so none of its write requests met a swap window.
  Since run c07 the formal control proof shows, for the engine in the
  environment that the top gives it, that no engine write is granted in
  the window and that every update, a deferred write included, ends within
  a slot of its capture (R12); the benches' coverage of the deferral is
  unchanged.
* Scan is not exercised by the testbench. The scan check shifts every chain
  and captures sixteen cycles from random states (``runs/c02_scan_capture.rst``,
  ``runs/c08_scan_captures.rst``).
* The bench treats the engine as idle from 63 edges after a capture, where
  the specification gives 64 cycles as a bound; its own stimulus drives a
  word invalid rather than rely on the earlier edge.
* ``rls_review`` at phases other than its listed runs can miss one of its
  own coverage conditions: with ``+seed=4 +hphase=843`` and ``+seed=14
  +hphase=777`` it fails "no taps-only commit met a clipping write both
  with the flag set and clear" on the release's sources. No check of the
  design fails there; the listed runs reach the condition. This was found
  while the trial change of release 1.3 was tested at extra phases.
* Spare cells (release 1.3) are held out of the scan check while their
  inputs are tied, and the four-state reset check reads the RTL, so the
  reset gate that an ECO wires to a spare flop is not simulated from an
  unknown state by the project's checks. The sign-off's gate simulation
  runs the ECO's netlist from a random start, not from X, and the scan
  check takes a used spare flop as any other once the ECO has stitched it.

Release 1.1
-----------

Release 1.1 adds the sticky CLIPPED flag (``ENGINE_STATUS[4]``) and reads
0x42540002 from ID. It is made as an ECO, so the release's model and
testbench stay as they are and the change is kept in patches.
``make eco-src`` applies ``eco/eco1/rtl.patch``, ``model.patch``,
``tb.patch`` and ``xcheck.patch`` to a copy in ``build/eco1/src``, which
``signoff/blackthorn_eco1.toml`` reads. The model's unit tests run there
with ``python3 -m unittest discover model``.

Since release 1.2 these patches are folded into the sources: ``rtl/``,
``model/``, ``tb/`` (equal to the locked testbench) and
``tests/xcheck/`` hold release 1.1's function, ``make cases`` writes the
register case to ``tests/cases/eco1/regs.hex`` where the testbench reads
it, the ECO's faults are in ``tests/faults/`` beside 1.0's, applied to the
sources by ``signoff/blackthorn.toml``, and ``make xcheck-fault`` plants
``clipped_no_reset`` as well as the bank fault. ``eco/eco1``,
``tests/faults/eco1`` and ``signoff/blackthorn_eco1.toml`` are at commit
ef8b451, which rebuilds release 1.1. The paths below are as release 1.1
had them.

The model's engine carries the flag. A landed write whose inverse ``sat12``
changed sets it, and an inverse commit and core reset (``Core.reset``)
clear it. ``ClippedTest`` checks the limit (``wn`` = 32760 clips and 32759
doesn't), a write deferred by the swap window setting it where it lands,
the flag held through writes that don't clip, both ways of clearing it,
skipped updates and discarded writes that never set it, a commit on the
edge of a clipping write, the hold with swaps stopped and the negative end.

In the bench, ``rls_update`` of the reference also tells whether an update
clips, and every account of the core state carries the flag, so every read
of ENGINE_STATUS in every run is judged. The ``rls`` run reads it after
each model case and ``workload`` at its end. The register case comes from
``tests/cases/eco1/regs.hex``, which differs from 1.0's only in its two ID
reads. Since release 1.2 the sources hold 1.1's function, and ``make
cases`` writes it there with the other cases.

The flag's own steps run at the end of ``rls_review``. The words are
constant, with samples (1, 0, 0) that give ``y = (8, 0, 0)`` in tile 13.
The set has a centre tap of 1.0, thresholds of -128 (level 3 everywhere)
and the identity inverse with ``m[0][0]`` at 2047 or -2048. The RLS_INIT
values 0x384 and 0x380 come from the model, and its unit tests hold them.

=========================== =============================================================
step                        what it shows
=========================== =============================================================
skipped updates             RLS_FLOOR at 65, just above the regressor's energy, skips
                            updates that would clip, and CLIPPED stays 0
the limit                   RLS_INIT 0x384 takes ``w[0][0]`` from 32752 to 32760, and
                            CLIPPED is set with ``m[0][0]`` at 2047
lower target                two landed writes below the limit leave CLIPPED set
inverse commit              CLIPPED reads 0 after it, stays 0 through a landed write to
                            32759 (RLS_INIT 0x380), and comes back only with the next
                            UPDATE_COUNT
swaps stopped               SWAP_PERIOD 0 and then an inverse commit: CLIPPED 0, the hold
                            set and UPDATE_COUNT frozen for three slots
negative end                three writes hold ``w[0][0]`` at -32768 (``m = -2048``) with
                            CLIPPED 0, and the mirror at +2047 saturates and sets it
commits across the write    taps-only and inverse commits swept from 55 to 61 edges after
                            the capture, until a taps-only commit has discarded a
                            clipping write with CLIPPED set and with it clear
resets                      after a fabric reset alone, ID 0x42540002 and CLIPPED 1 in the
                            first cycle; after a core reset, CLIPPED 0 in the first
                            snapshot the fabric takes
=========================== =============================================================

The ECO's planted faults are in ``tests/faults/eco1``.
``clipped_not_cleared`` keeps the flag through inverse commits and fails
``rls_review``. The top's three faults of release 1.0 are written again for
the patched copy by ``tests/faults/eco1/make_faults.py``, which must run
after ``make eco-src``.

Some cases are not reached by the bench. It can't tell an inverse commit on
the edge of the engine's write from one just before it, because both lose
the update and clear the flag. The sweep puts inverse commits on edges 57
to 60 after the capture, and the model checks the exact edge. A clipping
write deferred by the swap window is allowed by the accounts but not aimed
at, and the model checks it. The two-state bench reads CLIPPED as 0
after each core reset. The ECO's four-state reset check
(``eco/eco1/xcheck.patch``, run by ``make checks-eco``) also reads ID and
ENGINE_STATUS over the bus after both resets and needs every bit known,
ID 0x42540002 and CLIPPED 0. With the flag's reset taken out
(``tests/faults/eco1/clipped_no_reset.patch``) it fails on the unknown
bit 4, and the patched check fails on release 1.0's RTL, on ID. As in release 1.0, the
testbench does not exercise scan, so the new flop's place in its chain is
left to the scan check of the ECO's layout.

Release 1.2
-----------

Release 1.2 changes no RTL, so the testbench (locked at release 1.1's
content), the model and the planted faults judge the same function. What
changes is the netlist: the top's synthesis turns the hold multiplexers of
1,153 register bits into 238 clock gates. Sign-off's equivalence, rtl and
gate-level simulation checks passed on that netlist (run s04), and so did
the scan check, which shifts every chain with ``scan_en`` high, where every
inferred gate is open, and compares four capture cycles with the RTL
(sixteen since run c08). The
four-state reset check runs on the RTL and does not see the inferred gates;
a gated register with a synchronous reset has the reset in its gate's
enable, which the review worked through (:doc:`design_review`, Release
1.2 review). Mutants and coverage read as in 1.1: the top 30 of 30 and 19
of 20 with the survivor at ``rtl/rls_engine.sv`` line 632 (proven to change
no output, run c05), 99.3% of lines
and 98.4% of branches; the tile 100%. No clock-enable mutant survives,
since the RTL has no new enable.

``scripts/power_units.py`` reads a sign-off run's power report and shares
it out to units (:doc:`implementation`, Release 1.2). It fails on a unit
file that leaves a register without a unit, as it did on a file without
the RLS engine's line (run w01).

Release 1.4: the 20 GBd grade
-----------------------------

The 20 GBd grade has the same RTL and testbenches, so the model, the
four-state reset check, the formal checks and CI's function checks serve
both grades. The sign-off of each 20 GBd level runs its bench, mutants,
coverage and planted faults again with the core clock at 800 ps: sign-off
adds ``+period_ns=0.8`` from the grade's design file to every run. At the
top, ``hclk`` stays at 2.0 ns, so a fabric cycle is 2.5 core cycles and
the crossing tests (commit, snapshot, resets at each phase of
``+hphase``) meet the handshakes at other phases than at 888 ps. Before
any layout of the new levels a ``design,bench`` run of ``blackthorn_g20``
passed at 800 ps (16 of 16 items, its 12 runs among them) with latency 5,
80 aligned swaps and a
throughput of 120.000 Gb/s. In runs g04 and g05 both levels' mutants,
coverage and faults passed at 800 ps (tile 1 of 1, top 4 of 4).

The throughput of the 20 GBd grade is exactly on its bound (96 bits in
0.8 ns), so the figure fails on a single lost cycle in the measured
window. The bench prints it with three decimals, which is the figure the
sign-off reads.

The layout checks run for each grade (``make checks-layout GRADE=g20``):
scan shift and capture of every chain, flat timing at SS and FF, stage
balance, replication against ``runs/replication_g20.tsv`` and the layout
metrics. The spare reach of the 20 GBd grade is held by both floorplan
checks; ``make tile-spare-reach-test top-spare-reach-test`` runs each
check with the 20 GBd bound on release 1.3's layouts, where the reach was
missed, and passes only when the check fails on the reach and on nothing
else (runs g03, r07 and r08).

Weaknesses of the 20 GBd grade's verification:

* The crossing tests run at the phases that the bench's ``+hphase``
  entries give. With a clock ratio of 2.5 the relative phases repeat every
  4 ns, and the entries were chosen at 888 ps; no run was added for 800 ps.
* The 20 GBd levels' gate-level checks (scan, flat timing) ran on the
  build of run g05 and again in the release run r08; no ECO flow was tried on
  this grade.
