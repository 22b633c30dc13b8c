# Netlist and estimated parasitics of a blackthorn layout stage
source flow/asap7.tcl

foreach lib [asap7_libs SS] {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_db $::env(NETLIST_DB)

write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(NETLIST_OUT)

# wire values of the platform, estimated from the placement
if {[info exists ::env(NETLIST_SPEF)]} {
  source $rc_script
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
