# Replication record of a finished top, measured again from its database for
# every copy that a committed record names, in the record's format, with any
# other instance named as a tile copy listed beside it
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl

load_stage $::env(TOP_STAGE)
set block [ord::get_db_block]

proc sink_center {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [tile_pin_edge [lindex $sink 0]] edge px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# copies named by the committed record
set named {}
set record [open $::env(REPLICATION_RECORD)]
while {[gets $record line] >= 0} {
  if {[string match "#*" $line] || [string match "register\t*" $line]} continue
  lassign [split $line "\t"] name copy_name
  lappend named [list $name $copy_name]
}
close $record
if {![llength $named]} {
  error "replication record: $::env(REPLICATION_RECORD) names no copy"
}

set out [open $::env(REPLICATION_OUT) w]
puts $out "# measured by scripts/replication_record.tcl on [file tail $::build_dir]/$::env(TOP_STAGE)"
puts $out "register\tcopy\ttile\tedge\tpins\tdistance_um"
set missing 0
foreach pair $named {
  lassign $pair name copy_name
  set copy [$block findInst $copy_name]
  if {$copy eq "NULL"} {
    puts "replication record: no instance $copy_name"
    incr missing
    continue
  }
  set term [output_term $copy]
  lassign [net_sinks [$term getNet]] sinks
  set sinks [functional_sinks $sinks]
  set tiles [lsort -unique [lmap sink $sinks { tile_index [[lindex $sink 0] getInst] }]]
  if {[llength $tiles] != 1 || [lindex $tiles 0] < 0} {
    puts "replication record: $copy_name drives pins outside one tile ($tiles)"
    incr missing
    continue
  }
  set edge [lindex [tile_pin_edge [lindex $sinks 0 0]] 0]
  lassign [center $copy] cx cy
  lassign [sink_center $sinks] px py
  set distance [expr {abs([to_um $cx] - $px) + abs([to_um $cy] - $py)}]
  puts $out [format "%s\t%s\t%d\t%s\t%d\t%.2f" $name $copy_name [lindex $tiles 0] $edge [llength $sinks] $distance]
}
close $out

# tile copies that the record doesn't name
set names {}
foreach pair $named {
  dict set names [lindex $pair 1] 1
}
set extra 0
foreach inst [$block getInsts] {
  if {[regexp {\.tile\d+$} [$inst getName]] && ![dict exists $names [$inst getName]]} {
    puts "replication record: [$inst getName] is not in the record"
    incr extra
  }
}
puts "replication record: [llength $named] copies named, $missing not measured, $extra unnamed copies"
if {$missing || $extra} {
  exit 1
}
