source flow/settings.tcl
source flow/checks.tcl
source flow/macros.tcl
source flow/repair.tcl
source flow/parasitics.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# From the clock tree on, a stage sets ::corners to {slow fast}, so that its
# repairs see setup at the slow corner and hold at both.
if {![info exists ::corners]} { set ::corners slow }
if {[llength $::corners] > 1} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set views [string toupper $corner]
    foreach lib [concat $::env(CELL_LIB_$views) $::env(MACRO_LIBS_$views)] { read_liberty -corner $corner $lib }
  }
} else {
  read_liberty $::env(CELL_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_TOP)
}

# CONSTRAINTS
read_constraints $::env(FLOW_SDC)

# The flow times scan_en and test_mode as inputs, so that the shift paths, the
# scan enable tree and the reset bypass are buffered and repaired. Each sign-off
# mode holds them constant again.
unset_case_analysis [get_ports {scan_en test_mode}]
require_constrained

source $::env(PLATFORM_DIR)/setRC.tcl
