# Power recovery by slack
#
# At the typical corner an SLVT cell draws more internal power than its LVT
# twin of the same footprint (the register copies of the top: 2.49 against
# 1.91 uW on the workload, run w01), and a register of drive x2 to x4 more
# than one of x1. Cells whose setup slack at the slow corner stays above a
# threshold on every pin are moved to LVT, and registers to x1, where the
# library has that cell. Clock tree cells, clock gates, synchronizer stages
# and hardened blocks are left alone. The caller then repairs setup, which
# takes back what a move cost on paths that were near the threshold.
#
# recover_power_by_slack threshold_ps ?registers_to_x1?
# returns {vt_moves size_moves}

proc recovery_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction ne "input" && $direction ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_power_by_slack {threshold {registers_to_x1 1}} {
  set vt_moves 0
  set size_moves 0
  set moves {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set ref [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $ref -> base flavor]} continue
    if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name] || [string match ICG* $base]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    # synchronizer stages keep the threshold that resolves them fastest
    if {[string match *_sync.stage_* $name]} continue
    set new_base $base
    if {$registers_to_x1 && [regexp {^(SDFH|DFFHQN)x[234]$} $base]} {
      regsub {x[234]$} $base x1 new_base
    }
    set new_flavor [expr {$flavor eq "SL" ? "L" : $flavor}]
    if {$new_base eq $base && $new_flavor eq $flavor} continue
    set slack [recovery_slack $inst]
    if {$slack eq "" || $slack < $threshold} continue
    set cell [get_lib_cells -quiet */${new_base}_ASAP7_75t_$new_flavor]
    if {[llength $cell] == 0} continue
    lappend moves [list $inst [lindex $cell 0] [expr {$new_flavor ne $flavor}] [expr {$new_base ne $base}]]
  }
  # slacks are read before any move, so that the timing is updated once
  foreach move $moves {
    lassign $move inst cell vt size
    # register copies are kept from the repairs' moves, but not from this
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    replace_cell $inst $cell
    $db_inst setDoNotTouch $kept
    incr vt_moves $vt
    incr size_moves $size
  }
  puts "power recovery: $vt_moves cells from SLVT to LVT, $size_moves registers to x1, above $threshold ps of setup slack"
  return [list $vt_moves $size_moves]
}

# Share bound: where SLVT still holds more than the share given of the
# level's cells after recovery by slack, the SLVT cells with the most setup
# slack go to LVT until it holds that share. Cells are counted as the
# layout checks count them, well taps and fillers aside. The same cells as
# above are left alone, and the caller repairs setup after it.
#
# recover_slvt_share share
# returns the number of cells moved

proc recover_slvt_share {share} {
  set total 0
  set held 0
  set slvt {}
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $ref -> base flavor]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    incr total
    if {$flavor ne "SL"} continue
    incr held
    set name [get_full_name $inst]
    if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name] || [string match ICG* $base]} continue
    if {[string match *_sync.stage_* $name]} continue
    set slack [recovery_slack $inst]
    if {$slack eq ""} continue
    lappend slvt [list $slack $name $base]
  }
  set cap [expr {int(floor($share * $total))}]
  set excess [expr {$held - $cap}]
  set moved 0
  # most slack first; names break ties so that runs repeat
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $slvt]] {
    if {$moved >= $excess} break
    lassign $entry slack name base
    set cell [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $cell] == 0} continue
    set db_inst [[ord::get_db_block] findInst $name]
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex $cell 0]
    $db_inst setDoNotTouch $kept
    incr moved
  }
  puts [format "power recovery: SLVT %d of %d cells, cap %d at %.0f%%, %d moved to LVT" \
    $held $total $cap [expr {100.0 * $share}] $moved]
  return $moved
}
