# One mode's constraints on a blackthorn stage
source flow/blackthorn/common.tcl

set mode $::env(TOP_MODE)
set mode_sdc [expr {[info exists ::env(TOP_MODE_SDC)] ? $::env(TOP_MODE_SDC) : "constraints/blackthorn_$mode.sdc"}]
read_kit
read_db $build_dir/$::env(TOP_STAGE).odb
read_sdc_strict $mode_sdc
set_layer_values
estimate_parasitics -placement

set failures {}
proc judge {name pass detail} {
  puts [format "check: %-18s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    lappend ::failures $name
  }
}

judge ${mode}_queries 1 "every query of $mode_sdc finds its objects"
set clean [check_setup -verbose]
judge ${mode}_endpoints $clean "check_setup: clocks, delays, unconstrained endpoints, loops"
puts [format "check: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {[llength $failures]} {
  error "check: failed [join $failures {, }]"
}
