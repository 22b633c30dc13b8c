# Threshold swap by slack on one routed level, or flat timing by path class
source flow/asap7.tcl

set level $::env(TRIAL_LEVEL)
set report $::env(TRIAL_REPORT)
set_thread_count $::env(TRIAL_THREADS)

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# The stage is the start of a register's own name, after its hierarchy and
# indices, as flat timing and the balance check take it. The engine, the
# register file and its core control are top instances of their own.
proc register_class {name} {
  set plain [regsub -all {\[[^\]]*\]} [regsub {\$.*$} $name {}] {}]
  set leaf [lindex [split $plain /.] end]
  if {[regexp {^(adc|ffe_a|ffe_b|mix|slice)(_|$)} $leaf -> stage]} {
    return $stage
  }
  if {[regexp {^(u_engine|u_rls)[._]} $plain]} {
    return engine
  }
  if {[regexp {^(u_regfile|u_core_ctrl)[._]} $plain]} {
    return regfile
  }
  return ""
}

proc path_ends {path} {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Worst setup and hold slack at the D pins of each register class, with the
# worst setup path of each written out in full. Register file registers on
# hclk are left out, since their period does not change.
proc report_classes {output label paths} {
  set core_registers [dict create]
  foreach register [all_registers -clock core_clk -edge_triggered] {
    dict set core_registers [get_full_name $register] 1
  }
  set worst [dict create]
  foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    set class [register_class $name]
    if {$class eq "" || ![dict exists $core_registers $name]} continue
    set pin [get_pins -quiet -of_objects $register -filter "name == D"]
    if {![llength $pin]} continue
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack]} continue
      set key [list $class $side]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $pin]
      }
    }
  }
  foreach class {adc ffe_a ffe_b mix slice engine regfile} {
    foreach {side delay} {setup max hold min} {
      if {![dict exists $worst [list $class $side]]} {
        puts $output "$label $class $side none"
        continue
      }
      lassign [dict get $worst [list $class $side]] slack pin
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      puts $output [format "%s %s %s %.1f %s %s" $label $class $side [get_property $path slack] {*}[path_ends $path]]
      if {$side eq "setup"} {
        append_line $paths "== $label $class setup"
        report_checks -to $pin -path_delay max -fields {input_pin fanout cap slew} -digits 1 >> $paths
      }
    }
  }

  # port paths, each way and check
  set port_groups {
    adc_in {-from {adc_data[*] adc_valid}}
    fec_out {-to {fec_data[*] fec_valid}}
    ahb_in {-from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}}
    ahb_out {-to {ahb_hrdata[*] ahb_hreadyout ahb_hresp}}
  }
  foreach {group selection} $port_groups {
    lassign $selection direction patterns
    set ports [get_ports -quiet $patterns]
    foreach {side delay} {setup max hold min} {
      if {![llength $ports]} {
        puts $output "$label $group $side none"
        continue
      }
      set path [lindex [find_timing_paths $direction $ports -path_delay $delay] 0]
      if {$path eq ""} {
        puts $output "$label $group $side none"
        continue
      }
      puts $output [format "%s %s %s %.1f %s %s" $label $group $side [get_property $path slack] {*}[path_ends $path]]
      if {$side eq "setup"} {
        append_line $paths "== $label $group setup"
        report_checks $direction $ports -path_delay max -fields {input_pin fanout cap slew} -digits 1 >> $paths
      }
    }
  }
}

proc append_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
}

# flat timing of both levels, then the classes in the same run
# flat_timing.tcl sets report, paths and corner of its own
if {$level eq "flat"} {
  source scripts/flat_timing.tcl
  set output [open $::env(TRIAL_REPORT) w]
  file delete $::env(TRIAL_REPORT).paths
  puts $output "corner $::env(FLAT_CORNER)"
  report_classes $output class $::env(TRIAL_REPORT).paths
  close $output
  puts "trial: classes at $::env(FLAT_CORNER) written to $::env(TRIAL_REPORT)"
  exit 0
}

# one level at SS, the tiles as macros at the top
foreach lib [asap7_libs SS] {
  read_liberty $lib
}
if {$level eq "blackthorn"} {
  read_liberty $::env(TRIAL_TILE_LIB)
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
read_spef $::env(TRIAL_SPEF)
set clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

# The share counts cells of the three flavors, taps, fill and tiles left
# out, exactly as the layout metrics count it.
proc flavor_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::filler_cells || [$master getName] eq $::tap_cell} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      error "trial: [$inst getName] is a [$master getName], of no known flavor"
    }
    dict incr counts $flavor
  }
  return $counts
}

proc level_summary {output label} {
  set counts [flavor_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts $output "$label cells $cells"
  dict for {flavor count} $counts {
    puts $output "$label vt_$flavor $count"
  }
  puts $output [format "%s slvt_pct %.2f" $label [expr {100.0 * [dict get $counts SL] / $cells}]]
  puts $output "$label setup_wns_ps [ps [sta::worst_slack_cmd max]]"
  puts $output "$label setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
  puts $output "$label hold_wns_ps [ps [sta::worst_slack_cmd min]]"
}

set output [open $report w]
set paths $report.paths
file delete $paths
puts $output "level $level"
level_summary $output before
report_classes $output before $paths

# Only data cells move. Clock tree cells and clock gates would move the
# skew that the port budgets and hold were closed on, and synchronizer stages
# keep the threshold that resolves them fastest.
proc swap_candidate {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavor]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name] || [string match ICG* $base]} {
    return 0
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $base] || [string match *_sync.stage_* $name]} {
    return 0
  }
  return 1
}

proc cell_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  if {[swap_candidate $inst]} {
    lappend candidates [$inst getName]
  }
}
set candidates [lsort $candidates]

# Cells on failing paths move worst slack first, in batches, each followed
# by a timing update, so that a later batch sees what the earlier ones gained.
# Within the share cap a cell goes to SLVT. At the cap an RVT cell still
# goes to LVT, which the share does not count.
set counts [flavor_counts]
set cap [expr {int(floor(0.35 * [tcl::mathop::+ {*}[dict values $counts]]))}]
set slvt [dict get $counts SL]
set batch $::env(TRIAL_BATCH)
set moves [dict create R_SL 0 L_SL 0 R_L 0]
set swapped [open $::env(TRIAL_SWAPS) w]
set round 0
while {1} {
  set worst_slack [sta::worst_slack_cmd max]
  if {$worst_slack >= 0} break
  set room [expr {$cap - $slvt}]
  set failing {}
  foreach name $candidates {
    set master [[$block findInst $name] getMaster]
    regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavor
    if {$flavor eq "L" && $room <= 0} continue
    set slack [cell_slack $name]
    if {$slack eq "" || $slack >= 0} continue
    lappend failing [list $slack $name $base $flavor]
  }
  if {![llength $failing]} break
  set changed 0
  foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $failing]] 0 [expr {$batch - 1}]] {
    lassign $entry slack name base flavor
    set target [expr {$room > 0 ? "SL" : "L"}]
    if {$flavor eq $target} continue
    set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$target]
    if {![llength $cell]} continue
    set db_inst [$block findInst $name]
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex $cell 0]
    $db_inst setDoNotTouch $kept
    dict incr moves ${flavor}_$target
    puts $swapped [format "%d %s %s %s %.1f" $round $name ${base}_ASAP7_75t_$flavor $target [ps $slack]]
    incr changed
    if {$target eq "SL"} {
      incr slvt
      incr room -1
    }
  }
  # settled cells leave the list, which shortens every later round
  set candidates [lmap name $candidates {
    set master [[$block findInst $name] getMaster]
    if {![regexp {_ASAP7_75t_(R|L)$} [$master getName] -> flavor]} continue
    if {$flavor eq "L" && $room <= 0} continue
    set name
  }]
  puts [format "trial: round %d, worst %.1f ps, %d failing cells, %d moved, SLVT %d of cap %d" \
    $round [ps $worst_slack] [llength $failing] $changed $slvt $cap]
  incr round
  if {!$changed} break
}
close $swapped

dict for {move count} $moves {
  puts $output "moved $move $count"
}
puts $output "rounds $round"
puts $output "slvt_cap $cap"
level_summary $output after
report_classes $output after $paths

# the netlist in the form that the sign-off export writes, cells without
# signal pins left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort $physical] $::env(TRIAL_NETLIST)
close $output
puts "trial: $level swapped, netlist written to $::env(TRIAL_NETLIST)"
