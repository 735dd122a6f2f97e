# Checks that stop a stage. Each raises an error, so a stage that fails one
# leaves no database behind.

proc read_constraints {files} {
  foreach file $files {
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text message]} {
      error "$file does not apply as written: $message"
    }
  }
}

# Input ports that drive no pin, as synthesis leaves bits that nothing reads.
proc unloaded_inputs {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend names [$bterm getName] }
  }
  return $names
}

# Once a port delay has a reference pin, the timer lists an input port that
# drives nothing as an unconstrained endpoint. Such ports are left out here;
# sign-off holds them as unread inputs.
proc require_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  set unloaded [unloaded_inputs]
  set faults {}
  foreach line [split $text \n] {
    set item [string trim $line]
    if {$item eq "" || $item in $unloaded || [string match "*unconstrained endpoints*" $item]} continue
    lappend faults $item
  }
  if {[llength $faults]} {
    puts $text
    error "unconstrained endpoints or unclocked registers"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc require_supplies_connected {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

# The flops that take an SRAM's read data, through buffers.
proc read_flops {inst} {
  set flops {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[$cell findITerm CLK] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D"} { lappend flops $cell }
      } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm X] getNet]
      }
    }
  }
  return $flops
}

# Arrival of the rising main clock at a pin, midway between early and late.
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Each SRAM is clocked within limit ns of the mean arrival at its read-data
# flops, at the slow corner.
proc require_sram_clocks {limit} {
  set far {}
  foreach inst [macros] {
    set flops [read_flops $inst]
    if {![llength $flops]} { error "no flop takes the read data of [$inst getName]" }
    set sram [clock_arrival [get_pins "[$inst getName]/A_CLK"] slow]
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [clock_arrival [get_pins "[$flop getName]/CLK"] slow]}] }
    set offset [expr {$sram - $sum / [llength $flops]}]
    puts [format "sram clock: %s %.3f ns against %d read-data flops" [$inst getName] $offset [llength $flops]]
    if {abs($offset) > $limit} { lappend far [$inst getName] }
  }
  if {[llength $far]} { error "SRAM clocks more than $limit ns from their read-data flops: $far" }
}
