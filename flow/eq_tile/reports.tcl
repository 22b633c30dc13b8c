# Timing by pipeline stage: every register's name starts with its stage.

set pipeline_stages {ffe_a ffe_b mix slice}

proc stage_endpoints {stage} {
  set pins {}
  foreach cell [all_registers -edge_triggered] {
    if {[regexp "(^|\[./\])${stage}_" [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}

proc report_stage_timing {name} {
  set file [report_file $name.timing.txt]
  set summary [open [report_file $name.slack.txt] w]
  puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  foreach stage $::pipeline_stages {
    set pins [stage_endpoints $stage]
    if {![llength $pins]} {
      error "timing: no registers of stage $stage"
    }
    set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    puts $summary [format "%s_wns_ps %.1f endpoints %d" $stage $worst [llength $pins]]
    puts "timing: stage $stage worst slack [format %.1f $worst] ps over [llength $pins] endpoints"
    report_checks -path_delay max -to $pins -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  }
  close $summary
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_cells $name
}

# cell count, threshold mix and utilization of the core
proc report_cells {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flavors [dict create R 0 L 0 SL 0]
  set counts [dict create cells 0 fill 0 taps 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master getName] eq $::tap_cell ? "taps" : [$master getName] in $::filler_cells ? "fill" : "cells"}]
    dict incr counts $kind
    if {$kind ne "fill"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {$kind eq "cells" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cells [dict get $counts cells]
  set channel [open [report_file $name.cells.txt] w]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "taps %d" [dict get $counts taps]]
  puts $channel [format "fillers %d" [dict get $counts fill]]
  puts $channel [format "cell_area_um2 %.3f" $area]
  puts $channel [format "core_area_um2 %.3f" $core_area]
  puts $channel [format "utilization_pct %.1f" [expr {100 * $area / $core_area}]]
  dict for {flavor count} $flavors {
    puts $channel [format "vt_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  close $channel
  puts [format "cells: %d cells and %d taps, %.1f%% of the core, SLVT %.1f%%" $cells [dict get $counts taps] \
    [expr {100 * $area / $core_area}] [expr {100.0 * [dict get $flavors SL] / $cells}]]
}

# Registers that a functional input reaches through logic, or that reach an
# output; scan ports and the scan enable are left out.
set scan_ports {scan_en test_mode scan_in* scan_out*}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc functional_ports {direction} {
  set clock_ports [concat {*}[lmap clock [all_clocks] { get_name [get_property $clock sources] }]]
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getIoType] ne $direction || [$term getSigType] in {POWER GROUND CLOCK}} continue
    if {$name in $clock_ports || [$term getNet] eq "NULL"} continue
    if {[llength [lmap pattern $::scan_ports { if {![string match $pattern $name]} continue; set pattern }]]} continue
    lappend ports $term
  }
  return $ports
}

proc port_registers {} {
  set found {}
  set seen {}
  set nets [lmap term [functional_ports INPUT] { $term getNet }]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_register $inst]} {
        if {[[$term getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set seen {}
  set nets [lmap term [functional_ports OUTPUT] { $term getNet }]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend nets [$in getNet]
        }
      }
    }
  }
  dict keys $found
}

# Clock arrival at each register, midway between early and late as the
# sign-off clock check takes it, against the mean; one corner loaded.
proc report_clock_tree {name corner} {
  set block [ord::get_db_block]
  set ports [port_registers]
  set latencies {}
  set slews {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    dict set latencies [$inst getName] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend slews [get_property $pin slew_max]
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_register ""
  foreach register $ports {
    set offset [expr {abs([dict get $latencies $register] - $mean)}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_register $register
    }
  }
  set channel [open [report_file $name.clock_$corner.txt] w]
  puts $channel [format "registers %d" [llength $values]]
  puts $channel [format "latency_mean_ps %.1f" $mean]
  puts $channel [format "latency_min_ps %.1f" [tcl::mathfunc::min {*}$values]]
  puts $channel [format "latency_max_ps %.1f" [tcl::mathfunc::max {*}$values]]
  puts $channel [format "skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $channel [format "port_registers %d" [llength $ports]]
  puts $channel [format "port_offset_ps %.1f %s" $worst $worst_register]
  puts $channel [format "clock_pin_slew_ps %.1f" [tcl::mathfunc::max {*}$slews]]
  close $channel
  puts [format "clock %s: mean %.1f ps, skew %.1f ps, port registers within %.1f ps, slew %.1f ps" $corner $mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst [tcl::mathfunc::max {*}$slews]]
  report_clock_skew -digits 1 > [report_file $name.skew_$corner.txt]
}
