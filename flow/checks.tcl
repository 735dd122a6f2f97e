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

proc require_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  if {[string trim $text] ne ""} {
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
