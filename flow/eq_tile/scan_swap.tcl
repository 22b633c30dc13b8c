# Scan flops in place of the plain flops, names and nets kept. SE goes to
# scan_en, SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} continue
  if {![dict exists $scan_twins $base]} continue
  set name [$inst getName]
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

# Every plain flop must have become a scan flop.
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

# clock gate test pins on the scan enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_enable} {
    puts "scan: [$inst getName]/SE moved to scan_en"
    $test disconnect
    $test connect $scan_enable
  }
  incr gates
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
