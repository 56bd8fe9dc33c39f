# CLOCK
# core_clk enters at the centre of the spine edge, where the trunk of the partition tree starts.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.144}

# SPINE EDGE
# Transmit requests and blocks take the west part of the south edge, next to the interleaver, and receive blocks the east part, next to frame lock and deskew. Configuration, reset and scan take the middle, and the calendars' corners stay clear.
# The stage before may have left its own constraints in the database.
clear_io_pin_constraints
set transmit_side [get_ports {line_request_* timing_* line_tx_*}]
set control_side [get_ports {config_* core_rst_n scan_*}]
set receive_side [get_ports {line_rx_*}]
set_io_pin_constraint -pin_names $transmit_side -region bottom:[expr {0.17 * $die_width}]-[expr {0.39 * $die_width}]
set_io_pin_constraint -pin_names $control_side -region bottom:[expr {0.39 * $die_width}]-[expr {0.61 * $die_width}]
set_io_pin_constraint -pin_names $receive_side -region bottom:[expr {0.61 * $die_width}]-[expr {0.83 * $die_width}]

# CLIENT EDGE
# Both client buses sit on the north edge over their own half of the macro band, which they cross on M5.
set_io_pin_constraint -pin_names [get_ports {client_tx_*}] -region top:1-[expr {$die_width / 2 - 1.5}]
set_io_pin_constraint -pin_names [get_ports {client_rx_*}] -region top:[expr {$die_width / 2 + 1.5}]-[expr {$die_width - 1}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
