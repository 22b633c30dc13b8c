# blackthorn settings of the 20 GBd grade, over flow/blackthorn/settings.tcl

# spare clusters: the farthest control register within this of a cluster
set spare_reach_um 30.0

# Thresholds before sizing, as in the tile; release 1.3's top already
# holds 25% SLVT.
set vt_swap_share 0.32
