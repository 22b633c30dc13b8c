# Threshold swap by setup slack, ahead of sizing
#
# Cells on paths under the margin move from RVT or LVT to SLVT, worst slack
# first and in batches with a timing update between them, until no path is
# under the margin or SLVT holds the share given. ASAP7's flavors share a
# footprint, so a swap costs no area and moves no cell. Clock tree cells,
# clock gates, synchronizer stages, spares and physical cells keep their
# flavor, since the skew, the hold closure and the spare set depend on them.
# Registers and hold buffers keep theirs too: a faster register or hold
# buffer takes from hold what it gives to setup.

proc vt_swap_candidate {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavor]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|clkinv|cts|spare_|hold)} $name] || [string match ICG* $base]} {
    return 0
  }
  if {[regexp {^(FILLER|DECAP|TAP)} $base] || [string match *_sync.stage_* $name]} {
    return 0
  }
  return 1
}

proc vt_cell_slack {name} {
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

proc vt_flavor_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# share: the most SLVT may hold of the level's cells; margin in the
# constraints' time unit (ps)
proc swap_vt_by_slack {share margin {batch 200}} {
  set block [ord::get_db_block]
  set margin_s [sta::time_ui_sta $margin]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[vt_swap_candidate $inst]} {
      lappend candidates [$inst getName]
    }
  }
  set candidates [lsort $candidates]

  set counts [vt_flavor_counts]
  set cap [expr {int(floor($share * [tcl::mathop::+ {*}[dict values $counts]]))}]
  set slvt [dict get $counts SL]
  set moved 0
  set round 0
  while {$slvt < $cap} {
    set worst [sta::worst_slack_cmd max]
    if {$worst >= $margin_s} break
    set failing {}
    foreach name $candidates {
      set slack [vt_cell_slack $name]
      if {$slack eq "" || $slack >= $margin} continue
      lappend failing [list $slack $name]
    }
    if {![llength $failing]} break
    set changed 0
    foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $failing]] 0 [expr {$batch - 1}]] {
      if {$slvt >= $cap} break
      set name [lindex $entry 1]
      set inst [$block findInst $name]
      regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavor
      set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $cell]} continue
      replace_cell [get_cells $name] [lindex $cell 0]
      if {[[$inst getMaster] getName] ne "${base}_ASAP7_75t_SL"} {
        error "vt_swap: $name did not take ${base}_ASAP7_75t_SL"
      }
      incr slvt
      incr changed
    }
    set candidates [lmap name $candidates {
      if {![regexp {_ASAP7_75t_(R|L)$} [[[$block findInst $name] getMaster] getName]]} continue
      set name
    }]
    puts [format "vt_swap: round %d, worst %.1f ps, %d cells under the margin, %d to SLVT, SLVT %d of %d" \
      $round [sta::time_sta_ui $worst] [llength $failing] $changed $slvt $cap]
    incr moved $changed
    incr round
    if {!$changed} break
  }
  puts [format "vt_swap: %d cells to SLVT in %d rounds, worst setup %.1f ps" $moved $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $moved
}
