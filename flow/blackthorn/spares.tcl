# blackthorn spare clusters after global placement and replication
source flow/blackthorn/common.tcl
source flow/blackthorn/reports.tcl
source flow/spares.tcl

load_stage 3_2_replicate SS -placement
set block [ord::get_db_block]

# beside the control logic
set spare_clusters [insert_spare_groups $spare_groups]
set taken [dict values [spare_cluster_centres]]

# Elsewhere one cluster sits in the middle of each channel between two
# neighbouring tiles, unless another cluster lies within reach of it.
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
  lappend tiles [box_um [[tile_instance $index] getBBox]]
}
set channel_points {}
foreach first $tiles {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $tiles {
    lassign $second bx0 by0 bx1 by1
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x < 2 * $channel_max} {
      lappend channel_points [list [expr {($ax1 + $bx0) / 2}] [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
    } elseif {$overlap_x > 0 && $gap_y > 0 && $gap_y < 2 * $channel_max} {
      lappend channel_points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] [expr {($ay1 + $by0) / 2}]]
    }
  }
}
set channel_index 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $channel_points]] {
  lassign $point x y
  set clear 1
  foreach other $taken {
    lassign $other ox oy
    if {abs($x - $ox) + abs($y - $oy) < $spare_channel_clear} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  insert_spare_cluster channel_$channel_index $x $y core_clk
  lappend spare_clusters channel_$channel_index
  lappend taken $point
  incr channel_index
}
puts "spares: [llength $spare_clusters] clusters, $channel_index of them in channels"

# Where the grade sets a reach, every control register gets a cluster
# within it, the swap copies beside the tiles included.
if {[info exists spare_reach_um]} {
  set reach_clusters [cover_spare_reach $spare_groups $spare_reach_um $spare_clusters]
  lappend spare_clusters {*}$reach_clusters
  puts "spares: [llength $reach_clusters] more for a reach of $spare_reach_um um: [join $reach_clusters {, }]"
}

detailed_placement
if {[info exists spare_reach_um]} {
  lappend spare_clusters {*}[hold_spare_reach $spare_groups $spare_reach_um $spare_clusters]
}
check_placement -verbose
global_connect
check_supplies
report_spares [report_file spares_3_3_spares.txt] $spare_clusters $spare_groups
hook estimates
estimate_parasitics -placement
check_constraints
report_top_timing 3_3_spares
save_stage 3_3_spares
