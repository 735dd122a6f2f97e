source flow/load.tcl
set_routing_layers -signal $layers(signal_bottom)-$layers(signal_top)
set block [ord::get_db_block]

# TIE CELLS
# One tie cell for each tied pin, so that placement puts it next to its pin.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ROUGH PLACEMENT
# A first placement without timing gives place_pins the cells' positions.
global_placement -skip_io -density $place(density) -random_seed $place(seed)
source flow/pins.tcl
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement -random_seed $place(seed)
check_placement
require_legal_macros
global_connect
require_supplies_connected
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
require_constrained
set report $::env(STAGE_OUTPUT)
report_worst_slack -max -digits 3
report_tns -digits 3
source flow/report_paths.tcl
report_worst_paths $report.worst_paths.rpt 40
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report.setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
report_design_area

# OUTPUT
write_db $report.odb
write_def $report.def
write_verilog $report.v
