# eq_tile settings of the 20 GBd grade, over flow/eq_tile/common.tcl

# spare clusters: the farthest control register within this of a cluster,
# and cluster centres kept this far apart
set spare_reach_um 25.0
set spare_spacing_um 10.0
