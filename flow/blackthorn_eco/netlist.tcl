# blackthorn ECO netlist: the change list applied to the routed top, and the gates it leaves dead swept
source flow/blackthorn_eco/common.tcl

read_kit SS
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set changes [read_changes]
set new_nets [dict get $changes nets_new]

proc scan_master {master} {
  if {[string match SDF* $master]} {
    return $master
  }
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavor] || ![dict exists $::scan_twins $base]} {
    return ""
  }
  return [dict get $::scan_twins $base]_ASAP7_75t_$flavor
}

# Every name must resolve before anything changes.
set faults {}
foreach name $new_nets {
  if {[find_net $name] ne "NULL"} {
    lappend faults "new net $name exists"
  }
}
foreach kind {cells registers_added} {
  foreach entry [dict get $changes $kind] {
    set name [dict get $entry name]
    set master [dict get $entry master]
    if {[find_inst $name] ne "NULL"} {
      lappend faults "new cell $name exists"
    }
    if {$kind eq "registers_added"} {
      set master [scan_master $master]
      if {$master eq ""} {
        lappend faults "register $name: [dict get $entry master] has no scan twin"
        continue
      }
      set clock [dict get $entry clock]
      if {[$block findBTerm $clock] eq "NULL" && [find_inst $clock] eq "NULL"} {
        lappend faults "register $name: no clock source $clock"
      }
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      lappend faults "cell $name: no master $master"
      continue
    }
    dict for {pin net} [dict get $entry pins] {
      if {[$cell findMTerm $pin] eq "NULL"} {
        lappend faults "cell $name: $master has no pin $pin"
      }
      if {$net ni $new_nets && [find_net $net] eq "NULL"} {
        lappend faults "cell $name: no net $net"
      }
    }
  }
}
foreach entry [dict get $changes connect] {
  set net [dict get $entry net]
  if {$net ni $new_nets && [find_net $net] eq "NULL"} {
    lappend faults "connect: no net $net"
  }
  if {[dict exists $entry port]} {
    if {[$block findBTerm [dict get $entry port]] eq "NULL"} {
      lappend faults "connect: no port [dict get $entry port]"
    }
  } elseif {[find_inst [dict get $entry inst]] eq "NULL"} {
    lappend faults "connect: no cell [dict get $entry inst]"
  } elseif {[[find_inst [dict get $entry inst]] findITerm [dict get $entry pin]] eq "NULL"} {
    lappend faults "connect: no pin [dict get $entry inst]/[dict get $entry pin]"
  }
}
if {[llength $faults]} {
  error "changes: [llength $faults] faults:\n[join $faults \n]"
}

proc net_of {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "changes: no net $name"
  }
  return $net
}

# new nets and cells
set added {}
foreach name $new_nets {
  mark_new_net [odb::dbNet_create $block [new_name $name]]
}
foreach entry [dict get $changes cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $entry master]] [new_name [dict get $entry name]]]
  dict for {pin net} [dict get $entry pins] {
    connect_term [$inst findITerm $pin] [net_of $net]
  }
  lappend added [list [$inst getName] [dict get $entry master]]
}

# New registers are scan flops from the start, as the swap made them, with
# SE on scan_en. Their clock and scan input come once they are placed.
set scan_enable [port_net_of scan_en]
foreach entry [dict get $changes registers_added] {
  set master [scan_master [dict get $entry master]]
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name [dict get $entry name]]]
  dict for {pin net} [dict get $entry pins] {
    connect_term [$inst findITerm $pin] [net_of $net]
  }
  connect_term [$inst findITerm SE] $scan_enable
  lappend added [list [$inst getName] $master [dict get $entry master]]
}

# pins moved onto new nets
foreach entry [dict get $changes connect] {
  set net [net_of [dict get $entry net]]
  if {[dict exists $entry port]} {
    set port [$block findBTerm [dict get $entry port]]
    touch_net [$port getNet]
    touch_net $net
    $port disconnect
    $port connect $net
  } else {
    connect_term [[find_inst [dict get $entry inst]] findITerm [dict get $entry pin]] $net
  }
}

# Sweep: a combinational cell or buffer whose outputs drive nothing goes,
# and then the drivers of its inputs are looked at in turn. Registers,
# tiles, taps, fill, port cells and the clock tree stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

proc drives_nothing {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set new_cells {}
foreach entry $added {
  dict set new_cells [lindex $entry 0] 1
}
set queue {}
foreach net [$block getNets] {
  if {[odb::dbStringProperty_find $net eco_start] ne "NULL" || [odb::dbBoolProperty_find $net eco_new] ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend queue [[$term getInst] getName]
      }
    }
  }
}
set removed {}
set removed_nets {}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![sweepable $inst] || ![drives_nothing $inst]} continue
  if {[dict exists $new_cells $name]} {
    error "sweep: the new cell $name drives nothing"
  }
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch_net $net
      lappend nets [$net getName]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      if {[odb::dbBoolProperty_find $net eco_new] eq "NULL"} {
        lappend removed_nets $net_name
      }
      odb::dbNet_destroy $net
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend queue [[$term getInst] getName]
      }
    }
  }
}

# The new cells' pins are all on nets, but for the registers' clock and
# scan input.
set open {}
foreach entry $added {
  set inst [$block findInst [lindex $entry 0]]
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] ne "NULL"} continue
    if {[is_register $inst] && $pin in {CLK SI}} continue
    lappend open [$inst getName]/$pin
  }
}
if {[llength $open]} {
  error "changes: pins left open: $open"
}
global_connect

# cells and nets added, removed and changed
set lines {}
foreach entry $added {
  lappend lines "added [join $entry { }]"
}
foreach entry $removed {
  lappend lines "removed [join $entry { }]"
}
set changed {}
foreach net [changed_nets] {
  if {[odb::dbBoolProperty_find $net eco_new] ne "NULL"} {
    lappend lines "net_added [$net getName]"
  } else {
    lappend lines "net_changed [$net getName]"
    lappend changed [$net getName]
  }
}
foreach name $removed_nets {
  lappend lines "net_removed $name"
}
write_lines 7_1_eco_netlist.cells.txt $lines
puts [format "eco: %d cells added, %d removed; %d nets added, %d changed, %d removed" [llength $added] \
  [llength $removed] [llength $new_nets] [llength $changed] [llength $removed_nets]]
puts "eco: removed [lmap entry $removed {lindex $entry 0}]"

save_stage 7_1_eco_netlist
