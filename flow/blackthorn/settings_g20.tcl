# blackthorn settings of the 20 GBd grade, over flow/blackthorn/settings.tcl

# spare clusters: the farthest control register within this of a cluster
set spare_reach_um 30.0

# Thresholds before sizing, as in the tile; release 1.3's top already
# holds 25% SLVT.
set vt_swap_share 0.32

# SLVT share at global route: the swap above counts well taps among the
# cells, and setup repair after power recovery may choose SLVT again, so
# the share can pass the 35% of the layout checks. What lies over this
# share then goes back to LVT, the cells with the most setup slack first,
# which leaves the repairs after it two points.
set recovery_slvt_share 0.33
