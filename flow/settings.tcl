# FLOORPLAN
set floorplan(utilization) 0.52        ;# cells and macros over the core
set floorplan(aspect) 1.5              ;# die width over height
set floorplan(core_margin) 15.0        ;# um from die to core on the short sides
set floorplan(macro_gap) 20.0          ;# um between banks of one row
set floorplan(north_gap_min) 150.0     ;# um between the residual pairs, for the searcher pins
# A cell's n-well reaches up to 0.39 um past its outline and an SRAM's
# 0.225 um, and rule NW.b1 keeps 1.8 um of p-well between them, also corner to
# corner, so no row may come nearer than 2.42 um.
set floorplan(halo) 2.5                ;# um of hard keep-out round each macro
set floorplan(pin_keepout_depth) 24.0  ;# um of partial keep-out in front of each pin edge
set floorplan(pin_keepout_density) 50  ;# percent that placement may fill there
set floorplan(pin_layer_horizontal) Metal3
set floorplan(pin_layer_vertical) Metal2

# LAYERS
set layers(signal_bottom) Metal1
set layers(signal_top) Metal5
set layers(supply_pins) TopMetal1
set layers(chip_only) TopMetal2

# POWER GRID
set grid(rail_width) 0.44
set grid(strap_width) 2.2              ;# Metal5 and TopMetal1
set grid(strap_spacing) 10.0           ;# um between the VDD and VSS strap of a pair
set grid(topmetal1_pitch) 75.6
set grid(topmetal1_offset) 13.6
set grid(sram_strap_pitch) 19.8        ;# um; VDD! covers 38.8 um next to the pin edge
set grid(sram_strap_spacing) 7.7
set grid(sram_strap_offset) 3.0
set grid(sram_halo) 0.0                ;# rails may run up to the SRAM edge

# SCAN
set scan(main_chains) 8
set scan(register_chains) 1
set scan(flop_pairs) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan(port_buffer) sg13g2_buf_2

# PLACEMENT
set place(density) 0.60
set place(seed) 1

# CLOCK TREE
set cts(cluster_size) 8                ;# sinks per leaf buffer, the kit's fanout limit
set cts(max_skew) 0.15                 ;# ns, well inside the port registers' 300 ps
set cts(sram_clock_offset) 0.10        ;# ns, most an SRAM clock may lie from its read-data flops
set cts(setup_margin) 0.15             ;# ns kept for routing and extraction
set cts(hold_margin) 0.03              ;# ns at every hold end
set cts(sram_hold_margin) 0.10         ;# ns at the SRAM inputs

# ROUTING
# Share of each layer's tracks that global routing leaves free. Metal1 holds
# the rails and the cell pins, and Metal2 the pin access.
set route(adjustment) {Metal1 0.80 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route(setup_margin) 0.10           ;# ns kept at global route for extraction
set route(antenna_margin) 10           ;# percent below the antenna ratios
set route(diode) sg13g2_antennanp
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco(setup_margin) 0.30             ;# ns, the reserve for the kit update
set eco(hold_margin) 0.03              ;# ns
