# Endpoints under each timing exception of the top in one mode
source flow/asap7.tcl

set mode $::env(EXCEPTIONS_MODE)
set sdc constraints/blackthorn_$mode.sdc

foreach lib [asap7_libs SS] {
  read_liberty $lib
}
read_liberty $::env(EXCEPTIONS_TILE_LIB)
read_verilog $::env(EXCEPTIONS_NETLIST)
link_design blackthorn

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# as in shift, and leaves the registers behind it untimed. The count frees
# SE on every gate, so that those registers are timed as sign-off times them.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"] {
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
}

# Path exceptions are held back while the constraints are read, so that their
# paths can be found before they are applied. The other kinds take effect
# at once and are undone one at a time to see what they change.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set state_commands {set_case_analysis set_disable_timing}
set refused {set_clock_groups set_clock_sense set_data_check}
set exceptions {}

# The line of the constraints that holds a command, searched from the last one
# found, since the file is read in order
set channel [open $sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set sdc_at 0

proc sdc_line {text} {
  set first [string trim [lindex [split $text \n] 0]]
  for {set at $::sdc_at} {$at < [llength $::sdc_lines]} {incr at} {
    if {[string trim [lindex $::sdc_lines $at]] eq $first} {
      set ::sdc_at [expr {$at + 1}]
      return [list [expr {$at + 1}] $first]
    }
  }
  error "exceptions: no line of $::sdc reads $first"
}

foreach command [concat $path_commands $state_commands $refused] {
  rename ::$command ::plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND [sdc_line [dict get [info frame -1] cmd]] $args]
    if {"COMMAND" in $::state_commands} {
      plain_COMMAND {*}$args
    }
  }]
}

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach command [concat $path_commands $state_commands $refused] {
  rename ::$command {}
  rename ::plain_$command ::$command
}
foreach exception $exceptions {
  if {[lindex $exception 0] in $refused} {
    error "exceptions: [lindex $exception 1] [lindex $exception 0] is a kind this count does not cover"
  }
}

# the options of find_timing_paths that find an exception's paths, and the
# side it applies to
proc path_query {command arguments} {
  set side [expr {$command eq "set_max_delay" ? "max" : $command eq "set_min_delay" ? "min" : "min_max"}]
  set query {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -regexp -- $word {
      {^-setup$} { set side max }
      {^-hold$} { set side min }
      {^-(rise_|fall_)?(from|to|through)$} {
        incr at
        lappend query $word [lindex $arguments $at]
      }
      {^-comment$} { incr at }
      {^-} {}
    }
  }
  list $side $query
}

# the endpoints that the query's paths reach, by name
proc path_endpoints {side query} {
  set found {}
  foreach path [find_timing_paths {*}$query -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] 1
  }
  return $found
}

# Endpoints group by instance and pin with the indices taken out, such as
# u_shadow_*.shadow_ffe_n/D
proc endpoint_group {name} {
  regsub {\$.*(/[^/]*)$} $name {\1} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {[0-9]+} $name * name
  return $name
}

proc group_counts {names} {
  set counts {}
  foreach name $names {
    dict incr counts [endpoint_group $name]
  }
  lsort -integer -decreasing -stride 2 -index 1 $counts
}

# endpoints under each path exception, found before any of them applies
set rows {}
set excepted {}
set summed 0
foreach exception $exceptions {
  lassign $exception command where arguments
  if {$command ni $path_commands} continue
  lassign [path_query $command $arguments] side query
  set names [dict keys [path_endpoints $side $query]]
  foreach name $names {
    dict set excepted $name 1
  }
  incr summed [llength $names]
  lappend rows [list $where $side [llength $names] [group_counts $names]]
}

foreach exception $exceptions {
  lassign $exception command where arguments
  if {$command in $path_commands} {
    $command {*}$arguments
  }
}

# The timer's own list of endpoints and the pins' slacks lag behind a change
# of case analysis, so the endpoints are taken from the paths found afresh.
set timed [path_endpoints min_max {}]

# what each case analysis or disabled arc takes out of timing, undone alone
foreach exception $exceptions {
  lassign $exception command where arguments
  if {$command ni $state_commands} continue
  if {$command eq "set_case_analysis"} {
    lassign $arguments value pins
    unset_case_analysis $pins
    set without [path_endpoints min_max {}]
    set_case_analysis $value $pins
  } else {
    unset_disable_timing {*}$arguments
    set without [path_endpoints min_max {}]
    set_disable_timing {*}$arguments
  }
  set removed [lmap name [dict keys $without] { if {[dict exists $timed $name]} continue; set name }]
  set added [lmap name [dict keys $timed] { if {[dict exists $without $name]} continue; set name }]
  if {[llength $added]} {
    puts "note: line [lindex $where 0] brings [llength $added] endpoints into timing, such as [lindex $added 0]"
  }
  foreach name $removed {
    dict set excepted $name 1
  }
  lappend rows [list $where untimed [llength $removed] [group_counts $removed]]
}

set report [open $::env(EXCEPTIONS_REPORT) w]
puts $report [format "%-6s %5s %-8s %9s  %s" mode line side endpoints exception]
foreach row [lsort -integer -index {0 0} $rows] {
  lassign $row where side count groups
  lassign $where line text
  puts $report [format "%-6s %5d %-8s %9d  %s" $mode $line $side $count $text]
  foreach {group number} $groups {
    puts $report [format "%-6s %5s %-8s %9d    %s" $mode "" "" $number $group]
  }
}
puts $report "$mode exceptions [llength $rows]"
puts $report "$mode endpoints_summed_over_path_exceptions $summed"
puts $report "$mode endpoints_under_any_exception [dict size $excepted]"
puts $report "$mode timed_endpoints [dict size $timed]"
close $report
puts "exceptions: $mode written to $::env(EXCEPTIONS_REPORT)"
