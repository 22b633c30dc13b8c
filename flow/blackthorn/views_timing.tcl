# blackthorn timed by its own model at one corner, against the port budgets
source flow/blackthorn/common.tcl

set corner $::env(TOP_CORNER)
set view_dir $build_dir/views
set model $view_dir/${design}_$corner.lib
set wrapper ${design}_chip

# ports of the model
set channel [open $model]
set text [read $channel]
close $channel
set widths {}
set directions {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {![dict exists $widths $base] || $index + 1 > [dict get $widths $base]} {
      dict set widths $base [expr {$index + 1}]
    }
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base $direction
}
if {![dict size $widths]} {
  error "views: no pins in $model"
}

# one instance of the model, each port wired to a port of the same name
set verilog $view_dir/${wrapper}_$corner.v
set channel [open $verilog w]
puts $channel "module $wrapper ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

foreach lib [asap7_libs $corner] {
  read_liberty $lib
}
read_liberty $model
read_verilog $verilog
link_design $wrapper

# The chip's own registers stand where the block's mean register arrival
# is, and the model counts from the block's clock pin. Each budget is moved
# by that arrival: an input delay grows by it and an output delay shrinks.
set arrivals {}
set channel [open $view_dir/${design}_${corner}_arrival.txt]
foreach {clock arrival} [read $channel] {
  dict set arrivals $clock $arrival
}
close $channel

proc move_budget {command sign args} {
  set clock_at [lsearch -exact $args -clock]
  set value_at [lsearch -regexp $args {^-?[0-9.]+$}]
  if {$clock_at < 0 || $value_at < 0} {
    error "views: $command $args has no clock or no delay"
  }
  set clock [lindex $args $clock_at+1]
  lset args $value_at [expr {[lindex $args $value_at] + $sign * [dict get $::arrivals $clock]}]
  uplevel 1 [list plain_$command {*}$args]
}

rename ::set_input_delay ::plain_set_input_delay
rename ::set_output_delay ::plain_set_output_delay
proc ::set_input_delay {args} { move_budget set_input_delay 1 {*}$args }
proc ::set_output_delay {args} { move_budget set_output_delay -1 {*}$args }

# The budgets, drivers, loads, derates and case analysis of the functional
# constraints. Their exceptions into the block's own cells have nothing to
# name here and are left out.
set budget_sdc $view_dir/${wrapper}_func.sdc
set lines {}
set channel [open $func_sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {get_cells} $line]} {
    lappend lines $line
  }
}
close $channel
set channel [open $budget_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $budget_sdc
set_propagated_clock [all_clocks]

# worst slack by port group
set groups {
  adc_data {-from {adc_data[*]}}
  adc_valid {-from adc_valid}
  ahb_inputs {-from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}}
  hresetn {-from hresetn}
  core_rst_n {-from core_rst_n}
  scan_in {-from {scan_in[*]}}
  fec_data {-to {fec_data[*]}}
  fec_valid {-to fec_valid}
  ahb_outputs {-to {ahb_hrdata[*] ahb_hreadyout ahb_hresp}}
  scan_out {-to {scan_out[*]}}
}
set report [report_file views_timing_$corner.txt]
set summary [open $report w]
puts $summary "group setup_ps hold_ps"
foreach {group options} $groups {
  lassign $options side pattern
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack $side [get_ports $pattern]]
    if {![llength $paths]} {
      error "views: no $delay path for $group"
    }
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $summary "$group [join $slacks { }]"
}
close $summary

report_checks -path_delay max -group_path_count 3 -digits 1 > [report_file views_timing_$corner.paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 1 >> [report_file views_timing_$corner.paths.txt]
