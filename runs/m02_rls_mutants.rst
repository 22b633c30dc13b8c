m02: the RLS engine's two surviving mutants
===========================================

After release 1.0 the top's mutant check still left two survivors in
``rtl/rls_engine.sv``, at lines 553 and 631, within the bars.

Survivor 28 makes multiplier lane 1 round its weight update as
``rne(w * 2**13 + q * k, 13)`` where the specification asks for
``w + rne(q * k, 13)``. The two differ only on an exact tie on an odd
weight, by one LSB. The engine-limits case of ``rls_review`` meets such a
tie on the first full-scale capture (``w[1][1]`` reads -1205, the mutant
-1206), but the difference fades within four updates, before the run's full
read. ``rls_review`` now reads tributary 1's weights right after the second
full-scale capture, and fails on the mutant::

    snapshot read of 0x060 returned -1206 (0xfffffb4a) between edges 7614 and 7626, expected one of: -1205

Survivor 110 holds the busy term of the gain compensation's load of ``k`` at
1. It loads ``k[1]`` on an idle edge only on the edge after an inverse
commit cancels an update, and the hold after an inverse commit keeps a
capture from following that edge, so no output can differ. A probe in the
RTL never met that condition in the twelve runs. This is reasoning, not a
proof, and the mutant stays listed.

``signoff run signoff/blackthorn.toml --only design,bench,coverage,mutants``
on the change::

    PASS  bench        16 of 16 items passed, 523 s
    PASS  coverage     3 of 3 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 902 s
            note: survivor 110 (control): rtl/rls_engine.sv:631: u_engine.busy stuck at 1 in 'k[i] <= '0;', in the logic of u_engine.k

The workload run is unchanged, so the recorded figures stand. The change
came after the release run r01 and the tag ``v1.0``, and no whole sign-off
has run on it yet.

The clean rebuild r02 later ran the whole sign-off and the release runs on
this commit (``runs/r02_head_rebuild.rst``).
