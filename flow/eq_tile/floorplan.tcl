# eq_tile floorplan: outline, rows, taps, scan flops, power grid and pins
source flow/eq_tile/common.tcl

read_kit SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# size from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set netlist_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [master_area $master]}]
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor] && [dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}

# The core holds the scan netlist, plus clock tree, repair and taps, at the
# target utilization.
set planned_area [expr {($netlist_area + $scan_area) * (1 + $growth_after_scan)}]
set core_area [expr {$planned_area / $target_utilization}]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The outline is release 1.0's, which the top's floorplan and the abstract
# keep. A netlist that plans to more than this core is refused.
set rows $core_rows
set sites $core_sites
if {$core_area > $rows * $row_height * $sites * $site_width * $target_utilization_max / $target_utilization} {
  error "floorplan: the netlist plans [format %.1f $core_area] um2 of core, over the fixed outline at [expr {100 * $target_utilization_max}]%"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $signal_layers

set plan [open [report_file floorplan_size.txt] w]
puts $plan [format "netlist_area_um2 %.3f" $netlist_area]
puts $plan [format "scan_flops %d" $flop_count]
puts $plan [format "scan_area_um2 %.3f" $scan_area]
puts $plan [format "growth_after_scan %.3f" $growth_after_scan]
puts $plan [format "planned_area_um2 %.3f" $planned_area]
puts $plan [format "core_um %.3f %.3f" $core_width $core_height]
puts $plan [format "die_um %.3f %.3f" $die_width $die_height]
puts $plan [format "planned_utilization %.4f" [expr {$planned_area / ($core_width * $core_height)}]]
close $plan

# taps at both row ends and within reach of every cell
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/eq_tile/scan_swap.tcl
source flow/eq_tile/pdn.tcl
source flow/eq_tile/pins.tcl

# The scan inputs stay open until the chains are stitched, so the floorplan
# leaves out the check of unconstrained endpoints.
check_supplies -floorplanning
check_constraints {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating}
save_stage 2_floorplan
