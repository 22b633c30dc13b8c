# blackthorn replication of the registers that feed tiles
source flow/blackthorn/common.tcl
source flow/blackthorn/regions.tcl
source flow/blackthorn/reports.tcl

load_stage 3_1_place
set block [ord::get_db_block]
set db [ord::get_db]
set inverter_master [$db findMaster $copy_inverter]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

# The net of a data pin before any buffers that placement put in front of it,
# and those buffers
proc data_root {term} {
  set net [$term getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] > 2} break
    set buffer [$driver getInst]
    lappend buffers $buffer
    set net [[lindex [lmap pin [$buffer getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0] getNet]
  }
  list $net $buffers
}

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

# Cells that join a strip, by tile edge, starting from the strips of the
# placement stage
set strips {}
foreach region [$block getRegions] {
  if {![regexp {^strip_(\d+)_(\w+)$} [$region getName] -> tile edge]} continue
  dict set strips [list $tile $edge] [$region getRegionInsts]
}

# Every register whose loads lie in more than one tile gets a copy for each
# tile, which drives only that tile's pins from the strip beside them, and
# the original keeps its other loads. A register with loads in one tile and
# elsewhere gets a copy too. Registers already in strips are left alone.
set in_strips {}
dict for {place members} $strips {
  foreach member $members {
    dict set in_strips $member 1
  }
}
set candidates {}
foreach inst [lsort -command by_name [$block getInsts]] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $in_strips $inst]} continue
  set out [output_term $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  lassign [net_sinks [$out getNet]] sinks repeaters
  set by_tile {}
  set others 0
  foreach sink $sinks {
    lassign $sink term parity kind
    if {$kind eq "cell" && [set tile [tile_index [$term getInst]]] >= 0} {
      dict lappend by_tile $tile $sink
    } else {
      incr others
    }
  }
  if {[dict size $by_tile]} {
    lappend candidates [list $inst $by_tile $repeaters $others]
  }
}

# Each copy takes the original's master, clock, data and scan enable, and
# stands at the middle of its tile's pins in the strip on that edge. An
# original with no other loads serves the tile nearest to it. The copies
# join the data net ahead of the original's own buffers, which go.
set records {}
set data_nets {}
set stale_buffers {}
set copies 0
set moved 0
set inverters 0
foreach candidate $candidates {
  lassign $candidate original by_tile repeaters others
  set name [$original getName]
  lassign [data_root [$original findITerm D]] data_net data_buffers
  if {[dict size $by_tile] > 1 || $others} {
    lappend data_nets $data_net
    lappend stale_buffers {*}$data_buffers
  }
  set host -1
  if {!$others} {
    lassign [center $original] ox oy
    set nearest ""
    foreach tile [lsort -integer [dict keys $by_tile]] {
      lassign [sink_center [dict get $by_tile $tile]] x y
      set distance [expr {abs([to_um $ox] - $x) + abs([to_um $oy] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set host $tile
      }
    }
  }
  foreach tile [lsort -integer [dict keys $by_tile]] {
    set sinks [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict get $by_tile $tile]]
    set edge [lindex [tile_pin_edge [lindex $sinks 0 0]] 0]
    lassign [sink_center $sinks] x y

    if {$tile == $host} {
      set copy $original
      set direct [[output_term $original] getNet]
      if {[dict size $by_tile] == 1} {
        incr moved
      }
    } else {
      set copy [odb::dbInst_create $block [$original getMaster] $name.tile$tile]
      foreach term [$original getITerms] {
        set pin [[$term getMTerm] getName]
        if {$pin in {QN SI} || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {$pin eq "D"} {
          [$copy findITerm D] connect $data_net
        } elseif {[$term getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$term getNet]
        }
      }
      set direct [odb::dbNet_create $block $name.tile${tile}_qn]
      [$copy findITerm QN] connect $direct
      incr copies
    }
    set members [list $copy]
    set inverted_net NULL
    foreach sink $sinks {
      lassign $sink term parity
      $term disconnect
      if {$parity == 0} {
        $term connect $direct
        continue
      }
      if {$inverted_net eq "NULL"} {
        set inverter [odb::dbInst_create $block $inverter_master $name.tile${tile}_inv]
        set inverted_net [odb::dbNet_create $block $name.tile${tile}_q]
        [$inverter findITerm A] connect $direct
        [$inverter findITerm Y] connect $inverted_net
        lappend members $inverter
        incr inverters
      }
      $term connect $inverted_net
    }
    foreach member $members {
      $member setLocation [to_dbu $x] [to_dbu $y]
      $member setPlacementStatus PLACED
    }
    dict lappend strips [list $tile $edge] {*}$members
    lappend records [list $name [$copy getName] $tile $edge [llength $sinks]]
  }

  # repeaters left without loads go, nearest the loads first
  set changed 1
  while {$changed} {
    set changed 0
    foreach repeater $repeaters {
      if {[catch {$repeater getName}]} continue
      set out [output_term $repeater]
      set net [$out getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      odb::dbInst_destroy $repeater
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set repeaters [lsearch -all -inline -not -exact $repeaters $repeater]
      set changed 1
    }
  }
}
set on_several [llength [lmap candidate $candidates { if {[dict size [lindex $candidate 1]] > 1} { set candidate } else continue }]]
puts "replicate: $on_several registers on several tiles, [expr {[llength $candidates] - $on_several}] on one tile, $copies new copies, $moved moved beside their tile, $inverters inverters"

if {[llength $stale_buffers]} {
  remove_buffers {*}[lsort -unique [lmap buffer $stale_buffers { $buffer getName }]]
}

# The data nets of the copies and the decisions' way to the east pins cross
# the die, so they are kept to the thick upper signal layers.
set long_nets [lsort -unique [lmap net $data_nets { $net getName }]]
for {set tile 0} {$tile < $tile_count} {incr tile} {
  foreach term [[tile_instance $tile] getITerms] {
    if {[string match dec_data* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend long_nets [[$term getNet] getName]
    }
  }
}
hook long_nets
puts "replicate: [llength [lsort -unique $stale_buffers]] buffers ahead of copied registers removed, [llength $long_nets] long nets on $long_net_layers"

# strips again, with the copies
foreach place [lsort [dict keys $strips]] {
  lassign $place tile edge
  make_strip $tile $edge [dict get $strips $place]
}

# place again, stitch the chains by place, then repair and legalize
set held [hold_strip_cells]
global_placement -incremental -timing_driven -density $place_density
release_cells $held
source flow/blackthorn/scan_stitch.tcl

# The copies stay as they are through the repairs.
foreach record $records {
  set_dont_touch [lindex $record 1]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# Ports that the stitching or the repairs left without a buffer of their own
# get one; buffer_ports passes over test_mode, which is under case analysis.
set port_buffers 0
foreach term [lsort -command by_name [$block getBTerms]] {
  set net [$term getNet]
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports || $net eq "NULL"} continue
  set terms [$net getITerms]
  if {![llength $terms]} continue
  if {[$term getIoType] eq "INPUT"} {
    if {[llength $terms] == 1 && [is_buffer [[lindex $terms 0] getInst]]} continue
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength $terms] == 1 && [is_buffer [$driver getInst]]} continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "replicate: $port_buffers ports given a buffer"

# Legal rows move the crowded channels' cells, so setup is repaired once
# more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# the scan enable's buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
lassign [net_sinks $enable_net] enable_sinks enable_repeaters
set widest [llength [$enable_net getITerms]]
foreach repeater $enable_repeaters {
  set widest [expr {max($widest, [llength [[[output_term $repeater] getNet] getITerms]] - 1)}]
}
set report [open [report_file scan_chains.txt] a]
puts $report [format "scan_en pins %d buffers %d largest_fanout %d" [llength $enable_sinks] [llength $enable_repeaters] $widest]
close $report

# replication record: each copy, its tile and its distance to its pins
set report [open [report_file replication.tsv] w]
puts $report "register\tcopy\ttile\tedge\tpins\tdistance_um"
set farthest 0.0
foreach record $records {
  lassign $record name copy_name tile edge pin_count
  set copy [$block findInst $copy_name]
  lassign [center $copy] cx cy
  set out [output_term $copy]
  lassign [net_sinks [$out getNet]] sinks
  set sinks [functional_sinks $sinks]
  set tile_sinks [lmap sink $sinks { if {[tile_index [[lindex $sink 0] getInst]] == $tile} { set sink } else continue }]
  if {[llength $tile_sinks] != [llength $sinks]} {
    error "replicate: $copy_name drives pins outside tile $tile"
  }
  lassign [sink_center $sinks] px py
  set distance [expr {abs([to_um $cx] - $px) + abs([to_um $cy] - $py)}]
  set farthest [expr {max($farthest, $distance)}]
  puts $report [format "%s\t%s\t%d\t%s\t%d\t%.2f" $name $copy_name $tile $edge $pin_count $distance]
}
close $report
puts "replicate: farthest copy [format %.2f $farthest] um from its pins"

check_constraints
report_top_timing 3_2_replicate
save_stage 3_2_replicate
