set ::corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/report_paths.tcl
set_routing_layers -signal $layers(signal_bottom)-$layers(signal_top)
set_propagated_clock [all_clocks]
set report $::env(STAGE_OUTPUT)

# EXTRACTED TIMING
# The routed wires are extracted as sign-off extracts them, and the repairs
# below see these figures.
read_extracted $report.before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits_before.rpt

# REPAIR
# Only new and resized cells move: the fillers go, every other cell is held
# while the placement is legalized again, and only the nets whose pins changed
# are routed anew.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco(setup_margin)
repair_hold $eco(hold_margin) $cts(sram_hold_margin)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt \
  -bottom_routing_layer $layers(signal_bottom) -top_routing_layer $layers(signal_top)

# ANTENNAS
set antennas [check_antennas -report_file $report.antenna.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  detailed_placement
  detailed_route -output_drc $report.drc.rpt \
    -bottom_routing_layer $layers(signal_bottom) -top_routing_layer $layers(signal_top)
  set antennas [check_antennas -report_file $report.antenna.rpt]
}
puts "eco: $antennas antenna violations"

# FILL
filler_placement $route(fill_cells)
global_connect
require_supplies_connected
check_placement

# OUTPUT
write_db $report.odb
write_def $report.def
write_verilog $report.v

# TIMING
read_extracted $report.spef
require_constrained
require_sram_clocks $cts(sram_clock_offset)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_paths $report.worst_paths.rpt 40
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
report_design_area
