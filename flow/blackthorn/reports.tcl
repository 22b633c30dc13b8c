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
  set path [find_timing_paths -path_delay max {*}$args]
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
