# Interface pins by edge: the wideband input, clock, reset and scan ports west,
# the searcher port north in the gap between the residual pairs, and the
# symbol output, register port and its clock and reset east. Pins stay clear of
# the macro rows and of the scrambling window.
set clearance 10.0
lassign [macro_box u_raw0_even] - - - band_low
lassign [macro_box u_res0_odd] - band_high gap_left -
lassign [macro_box u_res1_even] gap_right - - -
lassign [macro_box u_code] - code_low - code_high

set west_ports [get_ports {clk rst_n wb_* scan_en test_mode scan_in* scan_out*}]
set north_ports [get_ports {srch_*}]
set east_ports [get_ports {clk_reg rst_reg_n sym_* reg_*}]
set band [expr {$band_low + $clearance}]-[expr {$band_high - $clearance}]
set_io_pin_constraint -pin_names [lmap port $west_ports {get_full_name $port}] -region left:$band
set_io_pin_constraint -pin_names [lmap port $north_ports {get_full_name $port}] \
  -region top:[expr {$gap_left + $clearance}]-[expr {$gap_right - $clearance}]
set_io_pin_constraint -pin_names [lmap port $east_ports {get_full_name $port}] -region right:$band
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical) \
  -exclude left:[expr {$code_low - $clearance}]-[expr {$code_high + $clearance}] -exclude bottom:*
