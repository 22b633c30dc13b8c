x01: thread counts at the top
=============================

A scratch global route of the top once read 78 ps of clock skew on 6
threads against 37 ps on 4, with other settings changed in the same run.
The stages behind placement ran again on one input to tell the thread
count apart from the settings.

Setup
-----

The input is the routed build of p03, the layout that p04 signed off. Its
stamps for ``4_1_cts``, ``4_2_repair`` and ``5_1_grt`` match the committed
scripts (commit beb63fa), so the build itself is a run on 4 threads. From
a copy of its ``3_2_replicate`` database, the clock tree, the repair behind
it and the global route were run with the committed scripts and the command
lines of ``flow/blackthorn.mk``, the thread count set both on the command
line and through ``TOP_THREADS``. The trials ran one after another. Then one
change was made at a time: the hooks in ``tools/layout`` left out, all of
them or only the tree's or the estimates' one, each on 4 and 6 threads.
Last, the detailed route with its routed repair was run twice on 4 threads,
from the global routes of trials a and d, against the build's run on 8.

Results
-------

Skew is the spread of the register clock arrivals at SS (and FF) from the
stage's ``.clock.txt``; slacks are from its ``.slack.txt`` after the global
route, setup at SS and hold at FF, in ps.

========== ======= ================= ====== ============== ====== ===== ====== ==================
trial      threads settings          skew,  skew after     setup  hold  cells  database
                                     tree   global route
========== ======= ================= ====== ============== ====== ===== ====== ==================
build      4       committed         26.8   25.6 / 22.0    +31.0  +10.0 43,756 reference
a          4       committed         26.8   25.6 / 22.0    +31.0  +10.0 43,756 identical
b          6       committed         26.8   25.6 / 22.0    +31.0  +10.0 43,756 identical
c          6       committed         26.8   25.6 / 22.0    +31.0  +10.0 43,756 identical
d          4       committed         26.8   25.6 / 22.0    +31.0  +10.0 43,756 identical
e          4, 6    no hooks          26.5   187.8 / 156.7  -585.8 -4.5  72,049 same on 4 and 6
f          4, 6    no tree hook      24.6   24.6 / 23.2    -49.8  +5.6  44,771 same on 4 and 6
g          4, 6    no estimates hook 18.1   44.6 / 40.0    +20.6  +10.0 45,261 same on 4 and 6
route      4, 4    committed                               +31.1  +10.1        identical to the
                                                                               build's on 8
========== ======= ================= ====== ============== ====== ===== ====== ==================

The databases were compared by checksum. The build's ``5_1_grt.odb`` and
those of trials a to d are the same file (``5df7328c...``), as are the
tree's and the repair's, and each pair of e, f and g. After the repair
every committed trial read setup +1.4 ps and hold +9.9 ps with 43,745
cells. The clock report after the global route, in every committed trial::

    core_clk SS registers 12538 latency_mean_ps 419.9 min 402.6 max 428.2 skew_ps 25.6
    core_clk SS port_registers 11666 port_offset_ps 17.2 u_shadow_1.shadow_slice_n[11]$_SDFF_PP1_
    core_clk FF registers 12538 latency_mean_ps 273.9 min 261.6 max 283.6 skew_ps 22.0

The tree took 5 to 8 s, the repair 17 to 24 s and the global route 20 to
26 s on either count, on a machine shared with other builds. The detailed
route took 14 and 15 min on 4 threads, against 8 min for the build's on 8.

Conclusion
----------

The thread count changes nothing at these stages, and a fixed count
repeats exactly. The 78 ps therefore came from another setting of the
scratch run. The settings do move the skew: the estimates' extraction
rules left out gave 44.6 ps after the global route, and all hooks left out
187.8 ps with 28,000 more cells. None of these changes gave exactly 78 and
37 ps. That run's settings were not recorded, and its 37 ps on 4 threads
is not the committed flow's 25.6 ps either, so it differed from the
committed flow at both counts. No setting needs to change. The flow's
``route_threads`` of 8 in ``flow/blackthorn/settings.tcl`` is read by no
script; the make variable sets the router's count.

Not run: the tree, repair and global route on 8 threads, since these runs
were held to 6 threads, the detailed route on 6, the stages before the
tree and after routing, and the tile's flow.
