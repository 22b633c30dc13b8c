# blackthorn floorplan
source flow/blackthorn/common.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set site [core_site]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# tile size, read from its abstract
set master [[ord::get_db] findMaster $tile_master]
if {$master eq "NULL"} {
  error "floorplan: no LEF for $tile_master"
}
set tile_width [to_um [$master getWidth]]
set tile_height [to_um [$master getHeight]]

proc floor_to {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# The tiles' pins sit on the tracks of their own M5 (north and south edges)
# and M4 (west and east edges). The router reaches a pin only on a track of
# the top, so tiles stand on these layers' pitches.
set tech [[ord::get_db] getTech]
set grid_x [to_um [[$tech findLayer $tile_pin_layer_x] getPitch]]
set grid_y [to_um [[$tech findLayer $tile_pin_layer_y] getPitch]]

# Columns repeat at the tile width plus the widest channel on the track
# grid. The die holds one more channel on the east, and an even number of
# rows so that half its width is a whole number of rows.
set column_pitch [floor_to [expr {$tile_width + $channel_max}] $grid_x]
set channel_x [expr {$column_pitch - $tile_width}]
set west_margin [floor_to $channel_x $grid_x]
set die_width [floor_to [expr {$grid_columns * $column_pitch + $channel_x}] [expr {$aspect_ratio * $row_height}]]
set die_height [expr {$die_width / $aspect_ratio}]
set channel_y [expr {($die_height - $grid_rows * $tile_height) / ($grid_rows + 1)}]

# A tile wider than tall makes the rows' channels too wide: take them to
# the limit and narrow the columns' channels to keep the aspect.
if {$channel_y > $channel_max} {
  set channel_y [floor_to $channel_max $row_height]
  set die_height [expr {$grid_rows * $tile_height + ($grid_rows + 1) * $channel_y}]
  set die_height [floor_to $die_height $row_height]
  set die_width [expr {$die_height * $aspect_ratio}]
  set channel_x [expr {($die_width - $grid_columns * $tile_width) / ($grid_columns + 1)}]
  set column_pitch [floor_to [expr {$tile_width + $channel_x}] $grid_x]
  set channel_x [expr {$column_pitch - $tile_width}]
  set west_margin [floor_to $channel_x $grid_x]
}
lassign [row_halo] halo_x halo_y
set channel_least [expr {min($channel_x, $channel_y)}]
if {$channel_least < 2 * max($halo_x, $halo_y) + 4 * $row_height} {
  error "floorplan: a tile of $tile_width x $tile_height um leaves channels of [format %.2f $channel_least] um"
}
set row_pitch [floor_to [expr {$tile_height + $channel_y}] $grid_y]
set south_margin [floor_to $channel_y $grid_y]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $tracks_script
set_routing_layers -signal $signal_layers

# The offset of a tile's origin from the top's tracks that puts its pins of
# one layer on them, in database units
proc track_phase {master layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set phases {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        set center [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        dict set phases [expr {([lindex $tracks 0] - $center) % $pitch}] 1
      }
    }
  }
  if {[dict size $phases] != 1} {
    error "floorplan: the $layer_name pins of [$master getName] lie on [dict size $phases] track phases"
  }
  list [dict keys $phases] $pitch
}
lassign [track_phase $master $tile_pin_layer_x x] phase_x pitch_x
lassign [track_phase $master $tile_pin_layer_y y] phase_y pitch_y
if {$pitch_x != [to_dbu $grid_x] || $pitch_y != [to_dbu $grid_y]} {
  error "floorplan: the tracks' pitches differ from the layers' own"
}
proc on_track {value phase pitch} {
  set value [to_dbu $value]
  to_um [expr {$value - (($value - $phase) % $pitch)}]
}
set west_margin [on_track $west_margin $phase_x $pitch_x]
set south_margin [on_track $south_margin $phase_y $pitch_y]

# tiles, R0, by the site plan
set row_index 0
foreach plan_row $site_plan {
  set column 0
  foreach name $plan_row {
    if {[string is integer -strict $name]} {
      set x [expr {$west_margin + $column * $column_pitch}]
      set y [expr {$south_margin + $row_index * $row_pitch}]
      set inst [tile_instance $name]
      $inst setOrient R0
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus FIRM
    }
    incr column
  }
  incr row_index
}
set placed [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [$inst isPlaced]} { set inst } else continue
}]
if {[llength $placed] != $tile_count} {
  error "floorplan: [llength $placed] of $tile_count tiles placed"
}

# The keep-out holds no cells and no wires on any layer.
set keepout [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]
create_blockage -region $keepout
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout { to_dbu $value }]
  }
}

# Rows stop short of the tiles by the halo and at the keep-out's edge.
proc cut_rows_around {boxes} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set free [list [list $x0 $x1]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y0 + 1e-6 || $by0 >= $y1 - 1e-6} continue
      set next {}
      foreach piece $free {
        lassign $piece px0 px1
        if {$bx1 <= $px0 || $bx0 >= $px1} {
          lappend next $piece
          continue
        }
        if {$bx0 > $px0} {
          lappend next [list $px0 $bx0]
        }
        if {$bx1 < $px1} {
          lappend next [list $bx1 $px1]
        }
      }
      set free $next
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list $x0 $x1]} continue
    set site [$row getSite]
    set site_width [to_um [$site getWidth]]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set piece_index 0
    foreach piece $free {
      lassign $piece px0 px1
      set start [expr {ceil(($px0 - $x0) / $site_width - 1e-9)}]
      set count [expr {int(floor(($px1 - $x0) / $site_width + 1e-9)) - int($start)}]
      if {$count < 2} continue
      odb::dbRow_create $block ${name}_$piece_index $site \
        [to_dbu [expr {$x0 + $start * $site_width}]] $origin_y $orient HORIZONTAL $count [$site getWidth]
      incr piece_index
    }
  }
}

# Rows and their rails keep the halo from the keep-out too: a rail that ends
# at its edge breaks the line-end rule against the blockage.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set blocked [list [list $keepout_x0 [expr {$keepout_y0 - $halo_y}] [expr {$keepout_x1 + $halo_x}] $keepout_y1]]
foreach inst $placed {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
cut_rows_around $blocked

# Taps by the stock rule, then at both ends of every row piece, since the
# stock rule leaves short pieces in the channels without one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict set taps [join [$inst getLocation] ,] 1
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    if {[dict exists $taps $x,$y]} continue
    set tap [odb::dbInst_create $block $tap_master TAP_END_[$row getName]_$x]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    dict set taps $x,$y 1
    incr added
  }
}
puts "floorplan: $added taps added at row ends"

# plan
set plan [open [report_file floorplan.txt] w]
puts $plan [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $plan [format "die_um %.3f %.3f" $die_width $die_height]
puts $plan [format "aspect %.4f" [expr {$die_width / $die_height}]]
puts $plan [format "column_pitch_um %.3f" $column_pitch]
puts $plan [format "row_pitch_um %.3f" $row_pitch]
puts $plan [format "channel_x_um %.3f" $channel_x]
puts $plan [format "channel_y_um %.3f" [expr {$row_pitch - $tile_height}]]
puts $plan [format "west_margin_um %.3f" $west_margin]
puts $plan [format "south_margin_um %.3f" $south_margin]
puts $plan [format "east_margin_um %.3f" [expr {$die_width - $west_margin - ($grid_columns - 1) * $column_pitch - $tile_width}]]
puts $plan [format "north_margin_um %.3f" [expr {$die_height - $south_margin - ($grid_rows - 1) * $row_pitch - $tile_height}]]
puts $plan [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
foreach inst [lsort -dictionary [lmap inst $placed { $inst getName }]] {
  puts $plan [format "%s %.3f %.3f %.3f %.3f" $inst {*}[box_um [[$block findInst $inst] getBBox]]]
}
close $plan

check_constraints {-no_clock -multiple_clock -loops -generated_clocks}
save_stage 2_1_floorplan
