# Strips beside the tile pins, for the registers that drive them

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The pins that a net reaches through buffers and inverters, as {term
# parity kind} with kind "cell" or "port", and the repeaters passed.
proc net_sinks {net {parity 0}} {
  set sinks {}
  set repeaters {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      set out [output_term $inst]
      lappend repeaters $inst
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set next_parity [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
      lassign [net_sinks [$out getNet] $next_parity] more more_repeaters
      lappend sinks {*}$more
      lappend repeaters {*}$more_repeaters
    } else {
      lappend sinks [list $term $parity cell]
    }
  }
  foreach term [$net getBTerms] {
    lappend sinks [list $term $parity port]
  }
  list $sinks $repeaters
}

# Scan links and the chains' output gates are test paths, not loads.
proc functional_sinks {sinks} {
  lmap sink $sinks {
    lassign $sink term parity kind
    if {$kind eq "cell" && ([[$term getMTerm] getName] eq "SI" || [string match scan_out_gate_* [[$term getInst] getName]])} continue
    set sink
  }
}

proc tile_index {inst} {
  if {[[$inst getMaster] getName] ne $::tile_master} {
    return -1
  }
  if {![scan [$inst getName] $::tile_name index]} {
    return -1
  }
  return $index
}

# {tile edge} of the tile pins that a register's output reaches, or {} when
# it reaches other pins too or more than one tile edge
proc register_tile_edge {inst} {
  set out [output_term $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return {}
  }
  lassign [net_sinks [$out getNet]] sinks
  set found {}
  foreach sink $sinks {
    lassign $sink term parity kind
    if {$kind ne "cell"} {
      return {}
    }
    set tile [tile_index [$term getInst]]
    if {$tile < 0} {
      return {}
    }
    set edge [lindex [tile_pin_edge $term] 0]
    if {$found ne "" && $found ne [list $tile $edge]} {
      return {}
    }
    set found [list $tile $edge]
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# The strip of a tile edge that holds the given cells, outside the rows'
# halo, in microns. Across a column channel each row holds the widest cell
# besides its share of the rest and a tap; along a row channel the rows hold
# the cells at the region utilization, plus one row for the taps.
proc strip_box {tile edge insts} {
  lassign [box_um [[tile_instance $tile] getBBox]] x0 y0 x1 y1
  lassign [row_halo] halo_x halo_y
  set site [core_site]
  set row_height [to_um [$site getHeight]]
  set site_width [to_um [$site getWidth]]
  set tap_width [to_um [[[ord::get_db] findMaster $::tap_cell] getWidth]]
  set area [cell_area $insts]
  set widest 0.0
  foreach inst $insts {
    set widest [expr {max($widest, [to_um [[$inst getMaster] getWidth]])}]
  }
  switch $edge {
    north - south {
      set depth [expr {(ceil($area / ($x1 - $x0) / $::region_utilization / $row_height) + 1) * $row_height}]
      if {$edge eq "north"} {
        set box [list $x0 [expr {$y1 + $halo_y}] $x1 [expr {$y1 + $halo_y + $depth}]]
      } else {
        set box [list $x0 [expr {$y0 - $halo_y - $depth}] $x1 [expr {$y0 - $halo_y}]]
      }
    }
    west - east {
      set rows [expr {floor(($y1 - $y0) / $row_height)}]
      set share [expr {$area / $row_height / $rows / $::region_utilization}]
      set depth [expr {ceil(($widest + $share + $tap_width) / $site_width) * $site_width}]
      if {$edge eq "west"} {
        set box [list [expr {$x0 - $halo_x - $depth}] $y0 [expr {$x0 - $halo_x}] $y1]
      } else {
        set box [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $depth}] $y1]
      }
    }
  }
  return $box
}

# One region a tile edge, named after both; the cells join it.
proc make_strip {tile edge insts} {
  set block [ord::get_db_block]
  set name strip_${tile}_$edge
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
  set box [strip_box $tile $edge $insts]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
  foreach inst $insts {
    $region addInst $inst
  }
  return $box
}

# The place beside a tile pin for a cell that drives it: just outside the
# rows' halo, level with the pin, in microns
proc pin_target {term master} {
  lassign [tile_pin_edge $term] edge px py
  lassign [box_um [[$term getInst] getBBox]] x0 y0 x1 y1
  lassign [row_halo] halo_x halo_y
  set row_height [to_um [[core_site] getHeight]]
  set width [to_um [$master getWidth]]
  switch $edge {
    west { list [expr {$x0 - $halo_x - $width}] [expr {$py - $row_height / 2}] }
    east { list [expr {$x1 + $halo_x}] [expr {$py - $row_height / 2}] }
    north { list [expr {$px - $width / 2}] [expr {$y1 + $halo_y}] }
    south { list [expr {$px - $width / 2}] [expr {$y0 - $halo_y - $row_height}] }
  }
}

# The strip cells that drive tile pins stand at their pins and are held
# there while the rest is placed; the legalizer moves them to rows later.
proc hold_strip_cells {} {
  set held {}
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match strip_* [$region getName]]} continue
    foreach inst [$region getRegionInsts] {
      set out [output_term $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lassign [net_sinks [$out getNet]] sinks
      set target ""
      foreach sink [functional_sinks $sinks] {
        lassign $sink term parity kind
        if {$kind eq "cell" && [tile_index [$term getInst]] >= 0} {
          set target [pin_target $term [$inst getMaster]]
          break
        }
      }
      if {$target eq ""} continue
      $inst setLocation [to_dbu [lindex $target 0]] [to_dbu [lindex $target 1]]
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
