g02: the 20 GBd tile
====================

``make tile-all GRADE=g20`` at 4 threads, from empty, about 90 s each.
Synthesis at 800 ps gave 8,045 cells and 1,163 um2 (release 1.3: 7,896 and
1,147) with 10.2% SLVT. In the repair behind the tree the threshold swap
moved 357 cells to SLVT before any sizing (worst -40.9 ps at the swap's
start), and at global route none.

Two attempts, differing only in the decisions' output budget:

=============================== ================================== ==================
figure                          a1: 680 ps                         a2: 665 ps
=============================== ================================== ==================
setup WNS at SS, final (ps)     -5.1                               +6.7
worst path                      ``slice_dec`` to ``dec_data[4]``   stage ``ffe_a``
``ffe_a`` / ``ffe_b`` (ps)      +6.2 / +11.4                       +7.9 / +29.5
``mix`` / ``slice`` (ps)        +10.0 / +11.3                      +19.8 / +28.7
hold WNS at FF, flow (ps)       +4.8                               -1.4
utilization at global route     63.0%                              63.0%
SLVT at global route            14.7%                              19.0%
=============================== ================================== ==================

In a1 the decision flops launch 20 ps after the mean arrival that the
budget counts from, and the path (an ``SDFHx4`` SLVT flop, ``INVx6`` and
``BUFx6f``) needs 88 ps of the 93 that 120 ps leaves after uncertainty.
a2 gives the tile 135 ps and leaves the top 265 ps, 42 ps more than the
tile's share at 888 ps would. The flow's hold miss of a2 is on the scan
enable into a bank flop's ``SE``, timed only in the layout's constraints
with ``scan_en`` free; both sign-off modes hold ``scan_en`` constant.
Utilization stays under the cap of 64.5%. Global routing leaves four gcell
edges over their adjusted capacity by one track each, all with free tracks
(release 1.3: two), and detailed routing ends without a violation. a2 is the tile of commit 1d5ec31 onwards.
