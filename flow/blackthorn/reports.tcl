# Timing reports of the placed stages

proc pins_of_cells {pattern pin_names} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach name $pin_names {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc worst_of {args} {
  set path [find_timing_paths -path_delay max -sort_by_slack {*}$args]
  if {![llength $path]} {
    return ""
  }
  get_property [lindex $path 0] slack
}

proc worst_hold_of {scene args} {
  set path [find_timing_paths -path_delay min -sort_by_slack -scenes $scene {*}$args]
  if {![llength $path]} {
    return ""
  }
  get_property [lindex $path 0] slack
}

proc report_top_timing {name} {
  set file [report_file $name.timing.txt]
  set summary [open [report_file $name.slack.txt] w]
  puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Behind the tree, hold at each corner loaded, and at the tile inputs,
  # which the shadow, swap, valid, reset and sample copies drive through a
  # buffer at most.
  if {$::clock_tree_built} {
    set tile_inputs [get_pins -of_objects [get_cells [string map {%d *} $::tile_name]] -filter "direction == input"]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set setup [find_timing_paths -path_delay max -sort_by_slack -scenes $corner]
      set hold [find_timing_paths -path_delay min -sort_by_slack -scenes $corner]
      puts $summary [format "%s_wns_ps %.1f" $corner [get_property [lindex $setup 0] slack]]
      puts $summary [format "%s_hold_wns_ps %.1f" $corner [get_property [lindex $hold 0] slack]]
      set worst [worst_hold_of $corner -to $tile_inputs]
      puts $summary [format "%s_tile_inputs_hold_ps %.1f" $corner $worst]
      puts "timing: $corner hold at the tile inputs [format %.1f $worst] ps"
      append_line $file "\n==== hold at the tile inputs, $corner"
      report_checks -path_delay min -scenes $corner -to $tile_inputs -group_path_count 3 -fields {slew cap} -digits 1 >> $file
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file

  # samples to the adc registers, tile decisions to the decision pins, and
  # the shadow write bus into the shadow copies
  set groups [list \
    adc_inputs [list -from [get_ports {adc_data[*] adc_valid}]] \
    fec_outputs [list -to [get_ports {fec_data[*] fec_valid}]] \
    shadow_bus [list -to [pins_of_cells [string map {%d *} $::shadow_name].* {D}]] \
    tile_inputs [list -to [get_pins -of_objects [get_cells [string map {%d *} $::tile_name]] -filter "direction == input"]] \
    ahb [list -through [get_ports {ahb_*}]]]
  foreach {group options} $groups {
    set worst [worst_of {*}$options]
    if {$worst eq ""} {
      error "timing: the group $group has no paths"
    }
    puts $summary [format "%s_wns_ps %.1f" $group $worst]
    puts "timing: $group worst slack [format %.1f $worst] ps"
    append_line $file "\n==== $group"
    report_checks -path_delay max {*}$options -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  }
  close $summary
  report_tns -digits 1
  report_wns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# cell count, threshold mix and how full the channels' rows are
proc report_cells {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flavors [dict create R 0 L 0 SL 0]
  set counts [dict create cells 0 fill 0 taps 0 flops 0 buffers 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [expr {[$master getName] eq $::tap_cell ? "taps" : [$master getName] in $::filler_cells ? "fill" : "cells"}]
    dict incr counts $kind
    if {$kind ne "fill"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {$kind ne "cells"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr counts flops
    } elseif {[is_buffer $inst]} {
      dict incr counts buffers
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
  set cells [dict get $counts cells]
  set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
  set channel [open [report_file $name.cells.txt] w]
  foreach kind {cells flops buffers taps} {
    puts $channel [format "%s %d" $kind [dict get $counts $kind]]
  }
  puts $channel [format "fillers %d" [dict get $counts fill]]
  puts $channel [format "cell_area_um2 %.3f" $area]
  puts $channel [format "row_area_um2 %.3f" $rows]
  puts $channel [format "utilization_pct %.1f" [expr {100 * $area / $rows}]]
  dict for {flavor count} $flavors {
    puts $channel [format "vt_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  close $channel
  puts [format "cells: %d cells, %d flops, %d buffers, %d taps, rows %.1f%% full, SLVT %.1f%%" $cells \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps] [expr {100 * $area / $rows}] $slvt]
  return $slvt
}

# Registers that a functional input reaches through logic, or that reach a
# functional output; scan ports and the test controls are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[$term getIoType] ne $direction || [$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
      if {$name in $::clock_ports || [regexp {^(scan_|test_mode)} $name]} continue
      lappend nets [$term getNet]
    }
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lreplace $nets end end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach term [$net getITerms] {
        if {$direction eq "INPUT" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          if {[[$term getMTerm] getName] ni {SI SE}} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  dict keys $found
}

# Clock arrival at every register, midway between early and late, by the
# constraints' own measure; the port registers against the mean; the tiles'
# clock pins and their flops behind the tiles' own insertion delay.
proc report_clock_tree {name} {
  set ports {}
  # The database escapes the brackets in names, the timer does not.
  foreach register [port_registers] {
    dict set ports [string map {\\ {}} $register] 1
  }
  set channel [open [report_file $name.clock.txt] w]
  foreach clock $::clock_ports {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set values [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set worst 0.0
      set worst_register ""
      set count 0
      dict for {pin value} $pins {
        set register [get_full_name [$pin instance]]
        if {![dict exists $ports $register]} continue
        incr count
        set offset [expr {abs($value - $mean)}]
        if {$offset >= $worst} {
          set worst $offset
          set worst_register $register
        }
      }
      puts $channel [format "%s %s registers %d latency_mean_ps %.1f min %.1f max %.1f skew_ps %.1f" \
        $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
      puts $channel [format "%s %s port_registers %d port_offset_ps %.1f %s" $clock $corner $count $worst $worst_register]
      puts [format "clock %s %s: mean %.1f ps, skew %.1f ps, %d port registers within %.1f ps" \
        $clock $corner $mean [expr {$high - $low}] $count $worst]
    }
  }

  # Each tile's flops lie its own insertion delay behind its clock pin, as
  # its timing view gives it, at the slew there.
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set view_corner [expr {$corner eq "default" ? $::view_corner : $corner}]
    set arrivals {}
    set flops {}
    for {set tile 0} {$tile < $::tile_count} {incr tile} {
      set pin [get_pins [format $::tile_name $tile]/core_clk]
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of core_clk at [get_full_name $pin]"
      }
      set arrival [expr {($early + $late) / 2}]
      set slew [get_property $pin slew_max]
      set insertion [expr {([tile_insertion $view_corner min $slew] + [tile_insertion $view_corner max $slew]) / 2}]
      lappend arrivals $arrival
      lappend flops [expr {$arrival + $insertion}]
    }
    set line [format "core_clk %s tile_pins min %.1f max %.1f tile_flops min %.1f mean %.1f max %.1f" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$flops] \
      [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [tcl::mathfunc::max {*}$flops]]
    puts $channel $line
    puts "clock: $line"
  }

  # the worst over the corners loaded
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend slews [get_property $pin slew_max]
  }
  puts $channel [format "clock_pin_slew_ps %.1f" [tcl::mathfunc::max {*}$slews]]
  puts [format "clock: slew at register clock pins up to %.1f ps" [tcl::mathfunc::max {*}$slews]]
  close $channel
  report_clock_latency -include_internal_latency -digits 1 > [report_file $name.latency.txt]
  report_clock_skew -digits 1 >> [report_file $name.latency.txt]
}

# A tile's insertion delay at its clock pin for a rising edge, from the
# min_ or max_clock_tree_path table of its view at one corner
proc tile_insertion {corner side slew} {
  set key $corner,$side
  if {![info exists ::tile_insertion_table($key)]} {
    set channel [open [tile_lib_of $corner]]
    set text [read $channel]
    close $channel
    set at [string first "timing_type : ${side}_clock_tree_path" $text]
    if {$at < 0} {
      error "clock: the tile's $corner view has no ${side}_clock_tree_path"
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
    set ::tile_insertion_table($key) [list [split $index ,] [split $values ,]]
  }
  lassign $::tile_insertion_table($key) index values
  set last [expr {[llength $index] - 1}]
  for {set at 0} {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
