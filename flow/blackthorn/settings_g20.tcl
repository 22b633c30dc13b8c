# blackthorn settings of the 20 GBd grade, over flow/blackthorn/settings.tcl

# spare clusters: the farthest control register within this of a cluster
set spare_reach_um 30.0
