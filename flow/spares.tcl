# Spare cells for metal-only fixes
#
# A cluster holds the set below and one tie cell. Every input is tied low,
# every output is left open, and the names start with spare_ so that the
# ECO stage finds them by query. Gates, buffers and the tie cell are kept
# from repair and resizing by dont_touch, which the ECO clears on the cells
# it uses. The flop is a sink of the clock tree, because the flow and the
# sign-off time every register and refuse one whose clock is tied; it is
# left free of dont_touch, on which the tree builder stops. The clock gate's
# clock is tied.

set spare_prefix spare_
set spare_flavor R
set spare_tie TIELOx1
set spare_set {
  INVx1 4
  BUFx2 2
  BUFx4 1
  NAND2x1 2
  NOR2x1 2
  AND2x2 2
  OR2x2 2
  AND3x1 1
  OR3x1 2
  AND4x1 1
  OR4x1 2
  AOI21x1 1
  OAI21x1 1
  AOI22x1 1
  OAI22x1 1
  AO22x1 1
  XOR2x1 1
  XNOR2x1 1
  SDFHx1 1
  ICGx1 1
}

proc spare_master {base} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no cell ${base}_ASAP7_75t_$::spare_flavor"
  }
  return $master
}

proc spare_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc spare_dbu {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# Registers whose names match one of the patterns, as {name x y} in microns
proc spare_registers {patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $::spare_prefix* $name]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend registers [list $name [spare_um [expr {$x + [$master getWidth] / 2}]] [spare_um [expr {$y + [$master getHeight] / 2}]]]
  }
  if {![llength $registers]} {
    error "spares: no register matches $patterns"
  }
  return $registers
}

proc register_points {patterns} {
  lmap register [spare_registers $patterns] { lrange $register 1 2 }
}

# k centres of a group of points (k-means from evenly spaced points in x),
# each kept spacing away from the taken centres where its group allows
proc spare_centres {points count {taken {}} {spacing 0.0}} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 25} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point px py
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [incr n]]
    }
      for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n} {
        lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }

  # Each centre moves onto the register of its group with the least summed
  # distance to the others, so that a cluster lands among its registers even
  # where they lie in several places. A register within spacing of a centre
  # already taken is passed over unless every register of the group is.
  set members [lrepeat $count {}]
  foreach point $points {
    lassign $point px py
    set best 0
    set best_distance Inf
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $centres $i] cx cy
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $point]]
  }
  for {set i 0} {$i < $count} {incr i} {
    set best ""
    set best_sum Inf
    set spaced ""
    set spaced_sum Inf
    foreach candidate [lindex $members $i] {
      lassign $candidate cx cy
      set sum 0.0
      foreach point [lindex $members $i] {
        set sum [expr {$sum + abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      }
      if {$sum < $best_sum} {
        set best $candidate
        set best_sum $sum
      }
      if {$sum < $spaced_sum && [spare_distance $candidate $taken] >= $spacing} {
        set spaced $candidate
        set spaced_sum $sum
      }
    }
    if {$spaced ne ""} {
      lset centres $i $spaced
    } elseif {$best ne ""} {
      lset centres $i $best
    }
    lappend taken [lindex $centres $i]
  }
  return $centres
}

# Manhattan distance from a point to the nearest of some centres
proc spare_distance {point centres} {
  lassign $point px py
  set nearest Inf
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($px - $cx) + abs($py - $cy))}]
  }
  return $nearest
}

# The nearest point of any row to a target, so that a cluster never lands
# on a macro or a blockage
proc spare_row_point {x y} {
  set best {}
  set best_distance Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [spare_um [$box xMin]]
    set x1 [spare_um [$box xMax]]
    set y0 [spare_um [$box yMin]]
    set y1 [spare_um [$box yMax]]
    if {$x1 - $x0 < 4.0} continue
    set cx [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}]
    set cy [expr {($y0 + $y1) / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [list $cx $y0]
      set best_distance $distance
    }
  }
  return $best
}

# One cluster at a target point; the legalizer spreads it over the nearest
# free sites.
proc insert_spare_cluster {name x y clock_port} {
  set block [ord::get_db_block]
  lassign [spare_row_point $x $y] px py
  set tie_master [spare_master $::spare_tie]
  set tie [odb::dbInst_create $block $tie_master $::spare_prefix${name}_tie]
  set tie_net [odb::dbNet_create $block $::spare_prefix${name}_tie_lo]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $tie_net
    }
  }
  set cells [list $tie]
  foreach {base count} $::spare_set {
    set master [spare_master $base]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master $::spare_prefix${name}_${base}_$i]
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match SDF* $base] && [[$term getMTerm] getName] eq "CLK"} {
          $term connect [[$block findBTerm $clock_port] getNet]
        } elseif {[$term isInputSignal]} {
          $term connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation [spare_dbu $px] [spare_dbu $py]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [$tie_net getName]]
  return $cells
}

# Clusters near each group of registers, count clusters a group, their
# flops on the group's clock; returns the clusters' names. Where
# spare_spacing_um is set, no two centres lie closer than that if a group's
# registers allow.
proc insert_spare_groups {groups} {
  set spacing [expr {[info exists ::spare_spacing_um] ? $::spare_spacing_um : 0.0}]
  set clusters {}
  set taken {}
  foreach {group patterns count clock_port} $groups {
    set index 0
    foreach centre [spare_centres [register_points $patterns] $count $taken $spacing] {
      insert_spare_cluster ${group}_$index {*}$centre $clock_port
      lappend clusters ${group}_$index
      lappend taken $centre
      incr index
    }
  }
  return $clusters
}

# More clusters until every register of the groups lies within reach of one
# by the measure of the spare report. The farthest register left gets the
# next cluster of its group at its own place, so the result depends only on
# the placement. Returns the new clusters' names.
proc cover_spare_reach {groups reach clusters} {
  set centres [dict values [spare_cluster_centres]]
  set left {}
  foreach {group patterns count clock_port} $groups {
    foreach register [spare_registers $patterns] {
      lassign $register name x y
      set distance [spare_distance [list $x $y] $centres]
      if {$distance > $reach} {
        lappend left [list $distance $group $clock_port $x $y]
      }
    }
  }
  set added {}
  while {[llength $left]} {
    set farthest [lindex $left 0]
    foreach entry $left {
      if {[lindex $entry 0] > [lindex $farthest 0]} {
        set farthest $entry
      }
    }
    lassign $farthest distance group clock_port x y
    set index 0
    while {"${group}_$index" in $clusters || "${group}_$index" in $added} {
      incr index
    }
    insert_spare_cluster ${group}_$index $x $y $clock_port
    lappend added ${group}_$index
    set centre [spare_row_point $x $y]
    set left [lmap entry $left {
      lassign $entry distance group clock_port x y
      set distance [expr {min($distance, [spare_distance [list $x $y] [list $centre]])}]
      if {$distance <= $reach} continue
      list $distance $group $clock_port $x $y
    }]
  }
  return $added
}

# The same after legalization, which moves every cluster a little: a
# register that the legalized clusters leave out of reach gets a cluster
# and the rows are legalized again. Returns the new clusters' names.
proc hold_spare_reach {groups reach clusters} {
  set added {}
  for {set round 0} {$round < 3} {incr round} {
    set more [cover_spare_reach $groups $reach [concat $clusters $added]]
    if {![llength $more]} {
      return $added
    }
    puts "spares: [llength $more] more clusters after legalization: [join $more {, }]"
    lappend added {*}$more
    detailed_placement
  }
  error "spares: registers still beyond $reach um of a cluster after three rounds of legalization"
}

proc spare_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} continue
    set inst
  }
}

proc spare_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  return $area
}

# Cluster centres after legalization, by the clusters' names
proc spare_cluster_centres {} {
  set boxes {}
  foreach inst [spare_cells] {
    if {![regexp "^$::spare_prefix\(\[a-z0-9_\]+?\)_(tie|\[A-Z\]\[A-Za-z0-9\]*_\[0-9\]+)\$" [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    dict lappend boxes $cluster [list [spare_um $x] [spare_um $y]]
  }
  set centres {}
  foreach cluster [lsort [dict keys $boxes]] {
    set sx 0.0
    set sy 0.0
    set points [dict get $boxes $cluster]
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set centres $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  return $centres
}

# Each cluster must still hold its set, with inputs tied and outputs open,
# at the end of the flow.
proc check_spares {clusters} {
  set block [ord::get_db_block]
  set faults {}
  foreach cluster $clusters {
    set tie [$block findInst $::spare_prefix${cluster}_tie]
    if {$tie eq "NULL"} {
      lappend faults "$cluster has no tie cell"
      continue
    }
    set tie_net [$block findNet $::spare_prefix${cluster}_tie_lo]
    foreach {base count} $::spare_set {
      for {set i 0} {$i < $count} {incr i} {
        set name $::spare_prefix${cluster}_${base}_$i
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend faults "$name is missing"
          continue
        }
        if {[[$inst getMaster] getName] ne "${base}_ASAP7_75t_$::spare_flavor"} {
          lappend faults "$name is [[$inst getMaster] getName]"
        }
        foreach term [$inst getITerms] {
          if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
          if {[string match SDF* $base] && [[$term getMTerm] getName] eq "CLK"} {
            if {[$term getNet] eq "NULL" || [$term getNet] eq $tie_net} {
              lappend faults "$name/CLK is off the clock"
            }
          } elseif {[$term isInputSignal] && [$term getNet] ne $tie_net} {
            lappend faults "$name/[[$term getMTerm] getName] is not tied"
          }
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend faults "$name/[[$term getMTerm] getName] drives [[$term getNet] getName]"
          }
        }
      }
    }
  }
  return $faults
}

# The clusters that a placement report lists
proc planned_clusters {file} {
  set clusters {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^cluster (\S+) } $line -> name]} {
      lappend clusters $name
    }
  }
  close $channel
  if {![llength $clusters]} {
    error "spares: $file lists no cluster"
  }
  return $clusters
}

# Distance from each group's registers to the nearest cluster
proc spare_reach {groups centres} {
  set places [dict values $centres]
  set lines {}
  foreach {group patterns count clock_port} $groups {
    set farthest 0.0
    set total 0.0
    set points [register_points $patterns]
    foreach point $points {
      set nearest [spare_distance $point $places]
      set farthest [expr {max($farthest, $nearest)}]
      set total [expr {$total + $nearest}]
    }
    lappend lines [format "reach %s registers %d mean_um %.1f farthest_um %.1f" \
      $group [llength $points] [expr {$total / [llength $points]}] $farthest]
  }
  return $lines
}

# The register of each group farthest from the clusters: group, distance
# in microns and register name
proc spare_farthest {groups centres} {
  set places [dict values $centres]
  set result {}
  foreach {group patterns count clock_port} $groups {
    set worst {-1.0 ""}
    foreach register [spare_registers $patterns] {
      lassign $register name x y
      set distance [spare_distance [list $x $y] $places]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $name]
      }
    }
    lappend result [list $group {*}$worst]
  }
  return $result
}

proc report_spares {file clusters groups} {
  set centres [spare_cluster_centres]
  set cells [spare_cells]
  set out [open $file w]
  puts $out [format "clusters %d cells %d area_um2 %.3f" [llength $clusters] [llength $cells] [spare_area $cells]]
  dict for {cluster centre} $centres {
    puts $out [format "cluster %s centre_um %.2f %.2f" $cluster {*}$centre]
  }
  foreach line [spare_reach $groups $centres] {
    puts $out $line
  }
  close $out
}
