# Common settings and steps of the blackthorn layout

source flow/asap7.tcl
source flow/blackthorn/settings.tcl
if {[info exists ::env(TOP_GRADE_SETTINGS)] && $::env(TOP_GRADE_SETTINGS) ne ""} {
  source $::env(TOP_GRADE_SETTINGS)
}

set build_dir $::env(TOP_BUILD)
set tile_lef $::env(TILE_LEF)
set tile_lib $::env(TILE_LIB)
set func_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/blackthorn_func.sdc"}]
set_thread_count $::env(TOP_THREADS)

# The tile's timing views lie side by side, one file a corner.
proc tile_lib_of {corner} {
  regsub {_SS\.lib$} $::tile_lib _$corner.lib
}

# the kit and the tile at one corner, or at several as scenes
proc read_kit {{corners SS}} {
  set ::view_corner [lindex $corners 0]
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::tile_lef
  if {[llength $corners] == 1} {
    foreach lib [asap7_libs $corners] {
      read_liberty $lib
    }
    read_liberty [tile_lib_of $corners]
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [asap7_libs $corner] {
        read_liberty -corner $corner $lib
      }
      read_liberty -corner $corner [tile_lib_of $corner]
    }
  }
  source $::platform_dir/liberty_suppressions.tcl
}

# The platform leaves M8 and M9 without values. They take the extraction
# rules' resistance and M7's capacitance, and carry only supply straps.
proc set_layer_values {} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

# Behind the tree the port budgets count from the built tree's mean
# arrival, which the constraints take when clock_tree_built is set before
# they are read.
set clock_tree_built 0

proc read_constraints {} {
  read_sdc_strict $::func_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layer_values
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::top_dont_use
  hook estimates
}

# Behind the tree the constraints pick the register nearest the mean
# arrival as they are read, so they follow the parasitics of the kind given
# (-placement or -global_routing). Read before them, the pick moved the
# port paths by up to 17 ps against sign-off's.
proc load_stage {name {corners SS} {parasitics ""}} {
  read_kit $corners
  read_db $::build_dir/$name.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$parasitics ne ""} {
    set_layer_values
    set_wire_rc -clock -layer $::clock_wire_layer
    hook estimates
    estimate_parasitics $parasitics
  }
  read_constraints
}

# Steps that differ between layout tools come from the folder in TOP_HOOKS;
# a step without a file there keeps the calling script's plain commands.
proc hook {step} {
  if {![info exists ::env(TOP_HOOKS)] || $::env(TOP_HOOKS) eq ""} {
    return 0
  }
  set file $::env(TOP_HOOKS)/$step.tcl
  if {![file exists $file]} {
    return 0
  }
  uplevel #0 [list source $file]
  return 1
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc report_file {name} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$name
}

# A query in the constraints that finds nothing stops the run; queries by
# -of_objects may be empty.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_sdc_strict {file} {
  foreach query $::strict_queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $::strict_queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc check_constraints {{checks {}}} {
  if {![check_setup -verbose {*}$checks]} {
    error "constraints: unclocked, unconstrained or looped pins"
  }
}

# every supply pin on its net, and each net joined to its pins
proc check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# geometry in microns
proc dbu {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

proc to_um {value} {
  expr {double($value) / [dbu]}
}

proc to_dbu {value} {
  expr {round($value * [dbu])}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc box_um {box} {
  list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site_name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "floorplan: no site $::site_name"
}

proc tile_instance {index} {
  set inst [[ord::get_db_block] findInst [format $::tile_name $index]]
  if {$inst eq "NULL"} {
    error "floorplan: no instance [format $::tile_name $index]"
  }
  return $inst
}

# margin between tiles and rows, {x y} in microns
proc row_halo {} {
  set site [core_site]
  list [expr {$::row_halo_sites * [to_um [$site getWidth]]}] [expr {$::row_halo_rows * [to_um [$site getHeight]]}]
}

# The site of tile k or of the control block, {column row}
proc site_of {name} {
  set row 0
  foreach plan_row $::site_plan {
    set column [lsearch -exact $plan_row $name]
    if {$column >= 0} {
      return [list $column $row]
    }
    incr row
  }
  error "floorplan: $name has no site"
}

# The pin of a placed tile that a net reaches, and the edge it lies on
proc tile_pin_edge {iterm} {
  set inst [$iterm getInst]
  set tile [box_um [$inst getBBox]]
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set gaps [list \
    west [expr {$x - [lindex $tile 0]}] \
    south [expr {$y - [lindex $tile 1]}] \
    east [expr {[lindex $tile 2] - $x}] \
    north [expr {[lindex $tile 3] - $y}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $least} {
      set best $edge
      set least $gap
    }
  }
  return [list $best $x $y]
}
