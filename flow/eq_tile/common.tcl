# Shared settings and steps of the eq_tile layout

source flow/asap7.tcl

set design eq_tile
set build_dir $::env(TILE_BUILD)
set layout_sdc [expr {[info exists ::env(TILE_LAYOUT_SDC)] ? $::env(TILE_LAYOUT_SDC) : "constraints/eq_tile_layout.sdc"}]
set_thread_count $::env(TILE_THREADS)

# floorplan targets
set target_utilization 0.58

# Release 1.0's core, 179 rows of 891 sites, stays for every later netlist,
# so that the abstract and the top's floorplan stay as they are. A netlist
# whose plan fills it beyond 62% is refused.
set core_rows 179
set core_sites 891
set target_utilization_max 0.62
set growth_after_scan 0.12
set aspect_ratio 1.0
set core_margin 0.54
set signal_layers M1-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement
set place_density 0.68
set scan_chains 2
set scan_strips 4

# spare clusters: name, registers served, clusters, clock
set spare_groups {
  slicer {*u_slice.*} 2 core_clk
  line {*_valid$* *_swap$*} 1 core_clk
  coefficients {u_bank_*} 3 core_clk
}

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# repair after the tree and on global routes, at the setup and hold corners
set repair_corners {SS FF}
set setup_margin 0
set hold_margin 5

# routing
set route_layers M2-M5
set route_layer_adjustment 0.25

# a speed grade's own settings over these
if {[info exists ::env(TILE_GRADE_SETTINGS)] && $::env(TILE_GRADE_SETTINGS) ne ""} {
  source $::env(TILE_GRADE_SETTINGS)
}

# One proc loads the kit for any stage: one corner, or several as scenes.
proc read_kit {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [asap7_libs [lindex $corners 0]] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [asap7_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  source $::platform_dir/liberty_suppressions.tcl
}

# Behind the tree the port budgets count from the built tree's mean arrival,
# which the constraints take when clock_tree_built is set before they are read.
set clock_tree_built 0

proc read_constraints {{file ""}} {
  read_sdc_strict [expr {$file eq "" ? $::layout_sdc : $file}]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  # The platform prices clock wires at 51 ohm/um, while the trunks run on M5
  # at 19; the stock figure builds a deeper tree than the wires need.
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc load_stage {name {corners SS}} {
  read_kit $corners
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Steps that differ between layout tools come from the folder in TILE_HOOKS,
# where the make include points; a step without a file there keeps the plain
# commands of the calling script.
proc hook {step} {
  if {![info exists ::env(TILE_HOOKS)] || $::env(TILE_HOOKS) eq ""} {
    return 0
  }
  set file $::env(TILE_HOOKS)/$step.tcl
  if {![file exists $file]} {
    return 0
  }
  uplevel #0 [list source $file]
  return 1
}

proc report_file {name} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$name
}

# A query in the constraints that finds nothing stops the run. Queries by
# -of_objects are structural and may be empty.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_sdc_strict {file} {
  foreach query $::strict_queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        error "constraints: QUERY $args finds nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $::strict_queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# check_setup, every check unless some are named
proc check_constraints {{checks {}}} {
  if {![check_setup -verbose {*}$checks]} {
    error "constraints: check_setup found unclocked, unconstrained or looped pins"
  }
}

# Every supply pin on its net, and each net's shapes joined to its pins
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
