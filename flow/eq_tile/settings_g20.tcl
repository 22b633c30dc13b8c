# eq_tile settings of the 20 GBd grade, over flow/eq_tile/common.tcl

# spare clusters: the farthest control register within this of a cluster,
# and cluster centres kept this far apart
set spare_reach_um 25.0
set spare_spacing_um 10.0

# Thresholds before sizing: repair first swaps cells on paths under the
# setup margin to SLVT, up to this share of the cells, and sizes only what
# that leaves. The rest of the 35% is kept for repair's own choices.
set vt_swap_share 0.30

