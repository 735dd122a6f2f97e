set ::corners {slow fast}
source flow/load.tcl
source flow/report_paths.tcl
set_routing_layers -signal $layers(signal_bottom)-$layers(signal_top)
set block [ord::get_db_block]
estimate_parasitics -placement

# CLOCK TREES
# Leaf clusters stay within the kit's fanout limit of 8, which binds clock
# nets too. The SRAM clock pins are sinks of the same tree.
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -max_skew $cts(max_skew)

# PORT BUDGETS
# Port delays now count from the mean arrival at the registers, so the
# constraints are read again with the tree in place. The budgets go first,
# because the file sets the main clock's without -add_delay.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_constraints $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin) $cts(sram_hold_margin)

# LEGALIZATION
detailed_placement
check_placement
global_connect
require_supplies_connected

# TIMING
estimate_parasitics -placement
require_constrained
require_sram_clocks $cts(sram_clock_offset)
set report $::env(STAGE_OUTPUT)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_worst_paths $report.worst_paths.rpt 40
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
report_design_area

# OUTPUT
write_db $report.odb
write_def $report.def
write_verilog $report.v
