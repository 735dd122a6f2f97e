source flow/settings.tcl
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
read_db $::env(VIEW_INPUT)
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_OUT)/$::env(DESIGN_TOP)_$mode.sdc

# STAND-ALONE SDC
# The mode's constraints as read on the built trees, written back as plain
# SDC so that the file sources nothing. Port delays keep their reference pin,
# the port register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/mode_$mode.sdc
read_sdc constraints/jiujiang_pic.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins -digits 4 $sdc

# The copy for the timing models leaves out the driving cells.
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
set model [open [file rootname $sdc]_model.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" $line]} { puts $model $line }
}
close $model
