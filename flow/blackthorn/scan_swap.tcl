# blackthorn scan flops in place of the plain ones
source flow/blackthorn/common.tcl

load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Names and nets are kept. SE goes to scan_en, and SI stays open until the
# chains are stitched after placement. Synchronizer stages stay plain.
set swapped 0
set kept {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} continue
  if {![string match DFF* $base]} continue
  set name [$inst getName]
  if {[is_synchronizer $name] || ![dict exists $scan_twins $base]} {
    lappend kept [list $name [$master getName]]
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavor]
  set scan [odb::dbInst_create $block $twin ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# The flops left plain must be exactly the synchronizer stages.
set report [open [report_file scan_nonscan.txt] w]
foreach entry $kept {
  lassign $entry name master
  puts $report "$name $master"
  if {![is_synchronizer $name]} {
    close $report
    error "scan: $name ($master) has no scan twin"
  }
}
close $report

# Synthesis ties the test pin of the clock gates that it infers low. They
# go to scan_en as the RTL's own gates do, so that shift clocks every
# register behind them.
set inferred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq $scan_enable} continue
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: clock gate [$inst getName] has its test pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
  $test disconnect
  $test connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  incr inferred
}

# clock gate test pins on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_enable} {
    error "scan: clock gate [$inst getName] has its test pin off scan_en"
  }
  incr gates
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain, $gates clock gates on scan_en ($inferred from synthesis)"

check_constraints {-no_clock -multiple_clock -loops -generated_clocks}
save_stage 2_2_scan
