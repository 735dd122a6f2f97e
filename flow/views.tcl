source flow/settings.tcl
source flow/macros.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set top $::env(DESIGN_TOP)

# ONE CORNER
# Each corner's view is written in a session of its own, since with several
# corners loaded every view would get the slow clock-to-output delays.
set views [string toupper $corner]
read_liberty $::env(CELL_LIB_$views)
foreach lib $::env(MACRO_LIBS_$views) { read_liberty $lib }
read_db $::env(VIEW_INPUT)

# CONSTRAINTS
# The hand-off SDC has no driving cell, which would add the slow library's
# buffer delay to every input arc of the model.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# ABSTRACT AND NETLIST
# Written once, from the slow session. Pins keep their shapes, the supply
# pins are the TopMetal1 straps, and obstructions follow the drawn metal up
# to TopMetal1.
if {$corner eq "slow"} {
  write_abstract_lef $out/$top.lef
  write_verilog $out/$top.v
}
