set ::corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/report_paths.tcl
set_routing_layers -signal $layers(signal_bottom)-$layers(signal_top)
set_propagated_clock [all_clocks]
set report $::env(STAGE_OUTPUT)

# GLOBAL ROUTE
dict for {layer share} $route(adjustment) { set_global_routing_layer_adjustment $layer $share }
global_route -verbose -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $cts(hold_margin) $cts(sram_hold_margin)
detailed_placement
check_placement

# ANTENNAS
# The routes first follow the repaired placement, so that diodes go where the
# wires now run.
global_route -start_incremental
global_route -end_incremental
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement
global_connect
require_supplies_connected

# TIMING
# The diodes are routed in before the last look at timing.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
require_constrained
require_sram_clocks $cts(sram_clock_offset)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_paths $report.worst_paths.rpt 40
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
report_design_area

# OUTPUT
write_guides $report.guide
write_db $report.odb
write_def $report.def
