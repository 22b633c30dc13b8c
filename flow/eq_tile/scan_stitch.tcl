# Scan chains by place: the flops are cut into balanced chains from west to
# east, and each chain runs up and down strips of its half, from scan_in at
# the south edge back to scan_out there. SDFH has only QN, so every link
# inverts.

set block [ord::get_db_block]
set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  return $term
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
if {![llength $flops]} {
  error "scan: no scan flops"
}

set chain_index 0
foreach part [split_even [lsort -integer -index 1 $flops] $scan_chains] {
  set order {}
  set strip_index 0
  foreach strip [split_even $part $scan_strips] {
    set direction [expr {$strip_index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $strip]
    incr strip_index
  }

  set previous [[port scan_in\[$chain_index\]] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName].scan_link]
    }
    set previous [$output getNet]
  }

  # The chain tail drives scan_out in place of the tie that held it low.
  set tail [port scan_out\[$chain_index\]]
  $tail disconnect
  $tail connect $previous
  puts "scan: chain $chain_index holds [llength $order] flops"
  incr chain_index
}

# Ties and port buffers of synthesis that drive nothing now
set dropped 1
while {$dropped} {
  set dropped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $tie_cells && ![string match BUF* [$master getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$loads} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          odb::dbNet_destroy [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      set dropped 1
    }
  }
}
