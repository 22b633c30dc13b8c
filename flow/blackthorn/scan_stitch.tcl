# Scan chains of the top, stitched by place

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block $name]
  }
  return [$term getNet]
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      set term [lindex [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0]
    } else {
      return ""
    }
  }
  return ""
}

# chain order, up and down the strips of a part in turn
proc serpentine {entries strips} {
  set order {}
  set index 0
  foreach strip [split_even [lsort -integer -index 1 $entries] $strips] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $strip]
    incr index
  }
  return $order
}

# The core-domain flops are cut west to east into balanced chains and the
# fabric-domain flops form one chain. Each chain runs up and down strips of
# its part, from scan_in at the south edge back to scan_out there. SDFH has
# only QN, so every link inverts.
set domains [dict create core_clk {} hclk {}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source [list $inst {*}[center $inst]]
}

lassign $core_chains first_chain last_chain
set core_parts [split_even [lsort -integer -index 1 [dict get $domains core_clk]] [expr {$last_chain - $first_chain + 1}]]
set chains {}
set chain $first_chain
foreach part $core_parts {
  dict set chains $chain [serpentine $part $scan_strips]
  incr chain
}
dict set chains $fabric_chain [serpentine [dict get $domains hclk] $scan_strips]

set test_mode_net [port_net test_mode]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]
set report [open [report_file scan_chains.txt] w]
dict for {chain order} $chains {
  if {![llength $order]} {
    error "scan: chain $chain is empty"
  }
  set previous [port_net scan_in\[$chain\]]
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

  # The tie that held the port low gives way to a gate that shows the tail
  # only in test mode, so that the port reads 0 in mission mode. The port
  # buffer, if synthesis put one there, stays.
  set out_net [port_net scan_out\[$chain\]]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [lindex [lmap term [[$driver getInst] getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
    $buffer_input disconnect
    set out_net [odb::dbNet_create $block scan_out_tail_$chain]
    $buffer_input connect $out_net
  } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
    $driver disconnect
  } elseif {$driver ne "NULL"} {
    error "scan: scan_out\[$chain\] is driven by [[$driver getInst] getName]"
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [center [lindex $order end 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set first [lindex $order 0 0]
  set last [lindex $order end 0]
  puts $report [format "chain %d domain %s flops %d first %s last %s" $chain \
    [expr {$chain == $fabric_chain ? "hclk" : "core_clk"}] [llength $order] [$first getName] [$last getName]]
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} continue
  set out [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
  set net [$out getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
