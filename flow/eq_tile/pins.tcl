# eq_tile pins by edge, as the tile's port table gives them

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set west_ports [port_names {smp_data[*] smp_valid swap}]
set east_ports [port_names {dec_data[*] ffe_y[*]}]
set north_ports [port_names {coef_ffe[*]}]
set south_ports [port_names {coef_mix[*] coef_slice[*] core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}]

set placed_ports [concat $west_ports $east_ports $north_ports $south_ports]
set all_ports [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]
set left_out [lmap port $all_ports { if {$port in $placed_ports} continue; set port }]
if {[llength $left_out]} {
  error "pins: no edge for [join $left_out]"
}

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0
