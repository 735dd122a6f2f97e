source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
require_supplies_connected
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails meet the TopMetal1 straps, which are the block's supply pins.
# The band gets no Metal5 straps: the rails drop microvolts between the
# TopMetal1 straps, and Metal5 is kept for the long signal nets.
# TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $layers(supply_pins)
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(strap_width) -spacing $grid(strap_spacing) \
  -pitch $grid(topmetal1_pitch) -offset $grid(topmetal1_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The SRAMs bring their supplies up on Metal4 stripes: VSS! over the whole
# height, VDD! over the band next to the pin edge and VDDARRAY! over the rest.
# Pairs of Metal5 straps at this pitch put two VDD straps into the VDD! band
# and at least three into the VDDARRAY! band in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -halo [list $grid(sram_halo) $grid(sram_halo)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid(strap_width) -spacing $grid(sram_strap_spacing) \
  -pitch $grid(sram_strap_pitch) -offset $grid(sram_strap_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# OUTPUT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
