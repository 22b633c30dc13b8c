# blackthorn power grid
source flow/blackthorn/common.tcl

load_stage 2_2_scan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
# Rails and M5 straps feed the channels' rows. M6 and M7 cross the tiles
# and reach their M5 supply pins, and the M8 and M9 mesh above carries the
# supply, with the M9 straps as the design's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 17.28 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 17.28 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6 keep the via arrays at the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps meet the M6 straps that cross them
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [row_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

check_supplies -floorplanning
save_stage 2_3_pdn
