set ::corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/report_paths.tcl
set_routing_layers -signal $layers(signal_bottom)-$layers(signal_top)
set_propagated_clock [all_clocks]
set report $::env(STAGE_OUTPUT)
set block [ord::get_db_block]

# UPDATED KIT
# The Liberty copies already mark the banned cells, and the flow's list from
# the kit update is applied as well. The layer RC came with settings.tcl from
# the updated platform copy.
set dont_use_file $::env(PLATFORM_DIR)/dont_use.txt
if {![file readable $dont_use_file]} { error "kit_eco: $dont_use_file is missing" }
set banned [split [string trim [read [open $dont_use_file]]]]
if {[llength $banned] == 0} { error "kit_eco: $dont_use_file lists no cells" }
set_dont_use $banned

# FROZEN LAYOUT ON THE UPDATED KIT
read_extracted $report.frozen.spef
puts "kit_eco: frozen layout on the updated kit"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_paths $report.frozen_paths.rpt 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits_frozen.rpt

# CLOCK TREE
# The tree is kept as built: its nets and buffers are out of reach of the
# repairs below.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
if {[llength $clock_nets] == 0} { error "kit_eco: no clock nets found" }
set_dont_touch [get_nets $clock_nets]
set tree_cells {}
foreach name $clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { lappend tree_cells [[$iterm getInst] getName] }
  }
}
set_dont_touch [get_cells [lsort -unique $tree_cells]]

# SNAPSHOT
# Masters and places of the frozen cells, to hold them during legalization
# and to find the nets whose pins changed.
remove_fillers
array set frozen_master {}
array set frozen_place {}
foreach inst [$block getInsts] {
  set frozen_master([$inst getName]) [[$inst getMaster] getName]
  set frozen_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# BANNED CELLS
# Each banned cell becomes allowed cells of the same function: the two
# inputs with the most setup slack go through the added first level, so the
# latest inputs keep one gate to the output. The new cells start on the old
# place and are legalized below.
set replacement(sg13g2_nand4_1) {sg13g2_and2_1 sg13g2_nand3_1}
set replacement(sg13g2_nor4_1) {sg13g2_or2_1 sg13g2_nor3_1}
set replacement(sg13g2_nor4_2) {sg13g2_or2_2 sg13g2_nor3_2}
set replacement(sg13g2_mux4_1) {sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1}
set replacement(sg13g2_dlygate4sd1_1) {sg13g2_dlygate4sd2_1}
foreach cell $banned {
  if {![info exists replacement($cell)]} { error "kit_eco: no replacement for $cell" }
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "kit_eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc by_slack {inst pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [list $pin [get_property [get_pins [$inst getName]/$pin] slack_max]]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $slacks] { lindex $entry 0 }]
}

proc add_cell {block master_name name x y orient} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "kit_eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "kit_eco: instance $name exists" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set touched_nets {}
set map [open $report.replaced.tsv w]
set replaced_count 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {[lsearch -exact $banned $old_master] < 0} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set masters $replacement($old_master)
  set new {}
  set offset 0
  foreach master $masters {
    set cell [add_cell $block $master ${name}_eco[llength $new] [expr {$x + $offset}] $y $orient]
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    lappend new $cell
  }
  switch -glob $old_master {
    sg13g2_nand4_* - sg13g2_nor4_* {
      lassign [by_slack $inst {A B C D}] early1 early2 late1 late2
      set output [pin_net $inst Y]
      set inner [odb::dbNet_create $block ${name}_eco_net]
      set first [lindex $new 0]
      set second [lindex $new 1]
      [$first findITerm A] connect [pin_net $inst $early1]
      [$first findITerm B] connect [pin_net $inst $early2]
      [$first findITerm X] connect $inner
      [$second findITerm A] connect [pin_net $inst $late1]
      [$second findITerm B] connect [pin_net $inst $late2]
      [$second findITerm C] connect $inner
      [$second findITerm Y] connect $output
      lappend touched_nets [$inner getName]
    }
    sg13g2_mux4_* {
      lassign $new low high last
      set inner_low [odb::dbNet_create $block ${name}_eco_net0]
      set inner_high [odb::dbNet_create $block ${name}_eco_net1]
      [$low findITerm A0] connect [pin_net $inst A0]
      [$low findITerm A1] connect [pin_net $inst A1]
      [$low findITerm S] connect [pin_net $inst S0]
      [$low findITerm X] connect $inner_low
      [$high findITerm A0] connect [pin_net $inst A2]
      [$high findITerm A1] connect [pin_net $inst A3]
      [$high findITerm S] connect [pin_net $inst S0]
      [$high findITerm X] connect $inner_high
      [$last findITerm A0] connect $inner_low
      [$last findITerm A1] connect $inner_high
      [$last findITerm S] connect [pin_net $inst S1]
      [$last findITerm X] connect [pin_net $inst X]
      lappend touched_nets [$inner_low getName] [$inner_high getName]
    }
    sg13g2_dlygate4sd1_* {
      set cell [lindex $new 0]
      [$cell findITerm A] connect [pin_net $inst A]
      [$cell findITerm X] connect [pin_net $inst X]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets [$net getName] }
  }
  puts $map [join [list $name $old_master [join [lmap cell $new { $cell getName }] ,]] "\t"]
  odb::dbInst_destroy $inst
  incr replaced_count
}
close $map
global_connect
puts "kit_eco: $replaced_count banned cells replaced"

# REPAIR
# Against the raised wire capacitance, with the clock tree kept and no cell
# moved by the repairs themselves. Pin swaps and rebuilt cones are left out,
# so that every change is a size or a buffer.
set eco_setup_margin 0.05              ;# ns on extracted wires
set eco_hold_margin 0.03               ;# ns
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_placing_again
set sram_clock_pins [get_pins [lmap inst [macros] { string cat [$inst getName] /A_CLK }]]
set_clock_uncertainty -hold [expr {0.05 + $cts(sram_hold_margin) - $eco_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_cell_moves -skip_placing_again
unset_clock_uncertainty -hold $sram_clock_pins

# LEGALIZATION
# Every frozen cell that kept its master is locked, so only new and resized
# cells find places.
proc legalize_changed {} {
  upvar #0 frozen_master frozen_master
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists frozen_master($name)] && $frozen_master($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}
legalize_changed

# CHANGED NETS
# Nets of every new, resized or moved cell lose their wires and are routed
# again; all other wiring stays.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set location [list {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists frozen_master($name)] && $frozen_master($name) eq [[$inst getMaster] getName]
      && $frozen_place($name) eq $location} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets [$net getName] }
  }
}
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "kit_eco: $changed_cells cells new, resized or moved; wires of $rerouted of [llength $touched_nets] touched nets removed"
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt \
  -bottom_routing_layer $layers(signal_bottom) -top_routing_layer $layers(signal_top)

# ANTENNAS
set antennas [check_antennas -report_file $report.antenna.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  legalize_changed
  detailed_route -output_drc $report.drc.rpt \
    -bottom_routing_layer $layers(signal_bottom) -top_routing_layer $layers(signal_top)
  set antennas [check_antennas -report_file $report.antenna.rpt]
}
puts "kit_eco: $antennas antenna violations"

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
puts "kit_eco: ECO layout on the updated kit"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_paths $report.worst_paths.rpt 40
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
report_design_area
