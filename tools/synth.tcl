set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Scan flops stay free for the swap after the floorplan, which needs a plain
# flop with a scan twin at every register.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# REGISTERS
# Registers pair by name with the RTL and keep their polarity, so equivalence
# and the sign-off register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# SYNTH_PARAMETERS (name=value ...) sizes a measurement run, as NUM_FINGERS=20.
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) { read_rtl -parameter $parameter }
}
read_rtl -top $top {*}$::env(RTL_FILES)

# SYNTH_KEEP_HIERARCHY=1 keeps every module, for counts by unit only.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  set_keep_hierarchy -all
}
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_MODE)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_COMMON)

# Placement and repair lose about 5% more than the sign-off derate.
set_timing_derate -late -cell_delay 1.10

# Clock gates that an enable holds open are kept all the same.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  report_cell_usage > $out/synth_cells_by_module.rpt
  write_netlist -flat -paths $out/synth_by_path.v
}
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist -flat $out/synth.v

# CELL COUNTS
set total 0
set buffers 0
set inverters 0
set ties 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  }
}
set counts [open $out/synth_counts.rpt w]
puts $counts "cells $total"
puts $counts "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "ties $ties"
puts $counts "registers [llength [lmap cell [all_registers -cells] { if {[get_property $cell is_macro]} continue; set cell }]]"
puts $counts "cell_area_um2 [format %.0f $area]"
puts $counts "macro_area_um2 [format %.0f $macro_area]"
close $counts
