# Tile loads of the blackthorn registers: one tile each, from beside its pins
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl

load_stage $::env(TOP_STAGE)
set block [ord::get_db_block]
set failures {}

proc judge {name pass detail} {
  puts [format "check: %-18s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    lappend ::failures $name
  }
}

# each register's functional loads through buffers and inverters, by tile
set several {}
set driving 0
set kinds {}
set farthest 0.0
set farthest_name ""
set total_distance 0.0
set astray {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set out [output_term $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  lassign [net_sinks [$out getNet]] sinks
  set tiles {}
  set tile_sinks {}
  foreach sink [functional_sinks $sinks] {
    lassign $sink term parity kind
    if {$kind ne "cell"} continue
    set tile [tile_index [$term getInst]]
    if {$tile < 0} continue
    lappend tile_sinks $term
    if {$tile ni $tiles} {
      lappend tiles $tile
    }
  }
  if {![llength $tiles]} continue
  incr driving
  if {[llength $tiles] > 1} {
    lappend several "[$inst getName] ([llength $tiles] tiles)"
    continue
  }
  set name [regsub {\.tile\d+$} [$inst getName] {}]
  regsub {(\\?\[\d+\\?\])+.*$|\$.*$} $name {} kind
  regsub {_\d+\.} $kind {_*.} kind
  dict incr kinds $kind

  # the register within the channel on its pins' edge, and its distance
  # from the middle of those pins
  set x 0.0
  set y 0.0
  set edges {}
  foreach term $tile_sinks {
    lassign [tile_pin_edge $term] edge px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    if {$edge ni $edges} {
      lappend edges $edge
    }
  }
  set count [llength $tile_sinks]
  lassign [center $inst] cx cy
  set cx [to_um $cx]
  set cy [to_um $cy]
  set distance [expr {abs($cx - $x / $count) + abs($cy - $y / $count)}]
  set total_distance [expr {$total_distance + $distance}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
  lassign [box_um [[tile_instance [lindex $tiles 0]] getBBox]] tx0 ty0 tx1 ty1
  switch [lindex $edges 0] {
    west { set inside [expr {$cx >= $tx0 - $channel_max && $cx <= $tx0 && $cy >= $ty0 && $cy <= $ty1}] }
    east { set inside [expr {$cx >= $tx1 && $cx <= $tx1 + $channel_max && $cy >= $ty0 && $cy <= $ty1}] }
    north { set inside [expr {$cy >= $ty1 && $cy <= $ty1 + $channel_max && $cx >= $tx0 && $cx <= $tx1}] }
    south { set inside [expr {$cy >= $ty0 - $channel_max && $cy <= $ty0 && $cx >= $tx0 && $cx <= $tx1}] }
  }
  if {[llength $edges] != 1 || !$inside} {
    lappend astray [$inst getName]
  }
}

judge one_tile [expr {![llength $several]}] \
  [expr {[llength $several] ? "[llength $several] registers drive several tiles, such as [lrange $several 0 3]" : "$driving registers drive tile pins, each one tile only"}]
set detail [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] ", "]
puts "check: registers by name: $detail"

judge beside_pins [expr {![llength $astray]}] \
  [expr {[llength $astray] ? "[llength $astray] registers outside the channel on their pins' edge, such as [lrange $astray 0 3]" : [format "all in the channel beside their pins, %.2f um from them on average, farthest %.2f um (%s)" [expr {$total_distance / max(1, $driving)}] $farthest $farthest_name]}]

if {[llength $failures]} {
  error "check: failed [join $failures {, }]"
}
puts "check: no register drives more than one tile"
