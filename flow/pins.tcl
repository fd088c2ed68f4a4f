# sample bus on the west edge, beside band A
set band_a_low [expr {$middle_top + $macro_pin_halo}]
set band_a_high [expr {$core_y1 - [dict get $row_depth upper] - $macro_pin_halo}]
set sample_pins [get_ports $west_ports]
set_io_pin_constraint -pin_names $sample_pins -region [format "left:%.2f-%.2f" $band_a_low $band_a_high]
set_io_pin_constraint -group -order -pin_names $sample_pins

# all else on the south edge, by interface
foreach pattern $south_interfaces {
  set ports [get_ports $pattern]
  set_io_pin_constraint -pin_names $ports -region bottom:*
  set_io_pin_constraint -group -pin_names $ports
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2
