e02: the ECO stage on release 1.2's routed top
==============================================

The ECO stage of release 1.1 (``make eco-all``) was run on release 1.2's
routed top with a small trial patch, to show that it still serves the next
ECO. The patch, ``tests/cases/eco_trial/rtl.patch``, makes ID read
0x42540003. It is a test input and is not released::

    make eco-compare-test ECO=trial ECO_DIR=tests/cases/eco_trial
    make eco-all ECO=trial ECO_DIR=tests/cases/eco_trial

The first run stopped in the netlist comparison. Its self-check found
1,136 registers of the changed netlist unlike the patched synthesis, all
behind clock gates that synthesis infers since release 1.2: in the routed
netlist their test pins are on ``scan_en``, in a patched synthesis they
are tied low, and the comparison had read a gate's test pin into its
enable. The comparison holds ``scan_en`` at 0 for the registers' SE pins,
so it now does the same for the gates' test pins (b0fb4e4). The second run
went through::

    self-check: 23751 registers, ports and block pins of the changed netlist, 0 differ from the patched netlist
    eco: 3 cells added, 0 removed; 3 nets added, 3 changed, 0 removed
    eco: 3 cells placed, 4 fill cells removed, no start cell moved
    eco: repair added 0, resized 0, removed 0 cells
    eco: 6 nets routed, 17 nets with new wires, 0 violations

====================================== ========= =========
figure (flow's own reports)            1.2       trial ECO
====================================== ========= =========
setup WNS at SS, ps                    +27.1     +27.1
hold WNS at FF, ps                     +10.1     +10.1
cells added, removed, moved            -         3, 0, 0
router violations                      0         0
====================================== ========= =========

``make eco-compare-test`` passed before and after the change. Sign-off was
not run on the trial ECO, and the trial's GDS and views were not kept.
