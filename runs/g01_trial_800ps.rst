g01: release 1.3 timed at 800 ps, before and after a threshold swap
===================================================================

``make trial-g20 TRIAL_SOURCE=/var/cache/bt2/r06/build`` at commit 29538e4
read release 1.3's routed netlists and the sign-off's parasitics (run r06),
timed both levels flat at SS and FF with ``constraints/blackthorn_g20_func.sdc``,
swapped the data cells of each level on failing paths to SLVT by slack up
to 35% of its cells, with no rerouting and no sizing, and timed them again.
The target took 46 s; a second run gave the same swap lists and netlists.

Worst setup slack at SS and hold at FF (ps):

=========================== ======== ======== ======== ========
class                       setup    setup    hold FF  hold FF
                            before   after    before   after
=========================== ======== ======== ======== ========
stage ``adc``               -54.6    -52.0    12.7     13.8
stage ``ffe_a``             -57.6    1.4      25.4     25.4
stage ``ffe_b``             -45.6    26.2     23.7     23.8
stage ``mix``               -58.8    7.8      41.0     41.0
stage ``slice``             -50.9    3.6      36.3     36.3
RLS engine                  -36.3    0.8      18.8     18.8
register file, core side    53.3     53.3     19.0     19.0
``fec_`` outputs            -34.0    -32.3    22.6     23.6
AHB inputs / outputs        356.6    356.6    14.3     14.3
whole design                -58.8    -52.0    5.6      1.6
=========================== ======== ======== ======== ========

======== ====== ============= ============ ===================
level    cells  SLVT before   SLVT after   cells moved
======== ====== ============= ============ ===================
eq_tile  10,542 6.2%          16.5%        713 LVT, 377 RVT
top      41,303 25.3%         29.5%        1,355 LVT, 378 RVT
======== ====== ============= ============ ===================

The tile alone with its own 800 ps constraints gave the same stage slacks.
The two failing paths after the swap, all of whose cells are SLVT::

    adc      -52.0  12 levels  334.3 ps cells  97.5 ps wire  AND2x6 AO32x1 BUFx12f BUFx2 BUFx3 BUFx6f INVx2 INVx8 SDFHx1
    fec_out  -32.3   6 levels  272.9 ps cells  90.5 ps wire  BUFx2 BUFx3 INVx1 SDFHx1

The first is ``adc_valid``, the load enable of every ``adc`` register of
all sixteen copies, whose tree release 1.3 built for 888 ps. The second is
tile 10's decision through the tile's output buffer and three top buffers.
Hold at FF fell to 1.6 ps on an engine scan-input path because the swap
took registers too; the flow's swap (``flow/vt_swap.tcl``) leaves
registers and hold buffers alone.

From this trial the plan (doc/implementation.rst, 20 GBd speed grade)
takes no RTL change and rebuilds the port paths in new layouts.
