# INPUTS
set corner $::env(SKEW_CORNER)            ;# slow or fast, one corner a session
set input $::env(SKEW_INPUT)              ;# .odb, or a DEF read with the LEFs
set mode [expr {[info exists ::env(SKEW_CLOCKS)] ? $::env(SKEW_CLOCKS) : "propagated"}]
set report [expr {[info exists ::env(SKEW_REPORT)] ? $::env(SKEW_REPORT) : "[file rootname $input].skew_$corner.rpt"}]
if {$corner ni {slow fast}} { error "SKEW_CORNER must be slow or fast, not '$corner'" }
if {$mode ni {propagated ideal}} { error "SKEW_CLOCKS must be propagated or ideal, not '$mode'" }

# LIBRARIES
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set views [string toupper $corner]
read_liberty $::env(CELL_LIB_$views)
foreach lib $::env(MACRO_LIBS_$views) { read_liberty $lib }

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $input
}

# CONSTRAINTS
# Port budgets follow the tree once it is built. The arrivals are taken
# without the on-chip derates, so that early and late agree at this corner.
set ::clock_tree_built [expr {$mode eq "propagated"}]
foreach file $::env(FLOW_SDC) { read_sdc $file }
if {$mode eq "propagated"} { set_propagated_clock [all_clocks] }
unset_timing_derate

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "extracted ([file tail $::env(SKEW_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# The timer lists the SRAMs among the registers but does not flag them as
# macros, so their clock pins are found through the database.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      lappend sram_clock_pins $pin
      set is_sram([get_full_name $pin]) 1
    }
  }
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

proc summary {clock group values} {
  if {![llength $values]} { return [format "%-8s %-9s %6d" $clock $group 0] }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  format "%-8s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]
}

set rows {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![info exists is_sram([get_full_name $pin])]} { lappend registers $pin }
  }
  set srams {}
  foreach pin $sram_clock_pins {
    if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend srams $pin }
  }
  lappend rows [summary $name registers [arrivals $registers]]
  lappend rows [summary $name srams [arrivals $srams]]
}

# REPORT
set handle [open $report w]
puts $handle "corner $corner, clocks $mode, parasitics $parasitics, database $input"
puts $handle [format "%-8s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach row $rows { puts $handle $row }
close $handle

# The report is read back, so that a row that did not come out fails here.
set handle [open $report r]
set lines [split [string trim [read $handle]] \n]
close $handle
set faults {}
set clocks_seen {}
foreach line [lrange $lines 2 end] {
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields clock group count
  if {$group eq "registers"} { lappend clocks_seen $clock }
  if {![string is integer -strict $count]} {
    lappend faults "unreadable row: $line"
  } elseif {$group eq "registers" && $count == 0} {
    lappend faults "clock $clock has no register sinks"
  } elseif {$count > 0 && [llength $fields] != 7} {
    lappend faults "unreadable row: $line"
  }
}
if {![llength $clocks_seen]} { lappend faults "no clock in $report" }

puts [join $lines \n]
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} {
  puts "skew $corner: FAIL"
  exit 1
}
puts "skew $corner: PASS"
