# Scan chains by location, after global placement. Flops are grouped by the
# port that clocks them, through buffers, inverters and clock gates, so that
# no chain mixes clocks. Each domain is cut into horizontal stripes of equal
# count, and each stripe runs east along its lower half and back west along
# its upper half, so that both chain ends lie near the scan ports on the west
# edge.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The port at the root of a clock net, or "" where the clock comes from logic.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set root [[lindex $ports 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} { set input [$inst findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
    }
  }
  set clock_roots($net) $root
  return $root
}

# CHAIN MEMBERS
set chains_of [dict create clk $scan(main_chains) clk_reg $scan(register_chains)]
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $root]} { error "scan flop [$inst getName] is clocked from '$root', which has no chains" }
  lassign [$inst getLocation] x y
  dict lappend members $root [list $x $y $inst]
}

# ORDER
proc order_stripe {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set east [lsort -integer -index 0 [lrange $flops 0 $half-1]]
  set west [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
  return [lmap flop [concat $east $west] { lindex $flop 2 }]
}

# A chain must not end on the first stage of a synchronizer, whose output is
# the one flop that may go metastable in capture: the nearest other flop
# before it takes the last place.
proc end_clear {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { error "a scan chain holds only synchronizer first stages" }
  if {$index == $last} { return $chain }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

set chains {}
foreach root {clk clk_reg} {
  set flops [lsort -integer -index 1 [dict get $members $root]]
  set count [dict get $chains_of $root]
  set total [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set next [expr {($stripe + 1) * $total / $count}]
    lappend chains [end_clear [order_stripe [lrange $flops $first $next-1]]]
  }
}

# STITCHING
set buffer_master [$db findMaster $scan(port_buffer)]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {name input output near} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
  }
  return 1
}

# The old driver of a scan output, and whatever drove only it, goes.
proc remove_cone {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [unloaded [$driver getInst]]} { remove_cone [$driver getInst] }
  }
}

set index 0
foreach chain $chains {
  set port_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set port_out [[$block findBTerm "scan_out\[$index\]"] getNet]

  foreach flop $chain { [$flop findITerm SCD] disconnect }
  set head [odb::dbNet_create $block "scan_chain_${index}_in"]
  port_buffer "scan_in_buffer_$index" $port_in $head [lindex $chain 0]
  [[lindex $chain 0] findITerm SCD] connect $head
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain $position-1]
    set shift [net_of [$previous findITerm Q] "scan_chain_${index}_$position"]
    [[lindex $chain $position] findITerm SCD] connect $shift
  }

  # The scan output was tied low until now.
  set old [driver_of $port_out]
  if {$old ne ""} { remove_cone [$old getInst] }
  set tail [net_of [[lindex $chain end] findITerm Q] "scan_chain_${index}_out"]
  port_buffer "scan_out_buffer_$index" $tail $port_out [lindex $chain end]
  puts "scan: chain $index holds [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
