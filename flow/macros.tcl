# Macros are found by their instance names, whatever the hierarchy separator.

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc macro_named {pattern} {
  set found {}
  foreach inst [macros] {
    if {[string match *$pattern* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

# {xl yl xh yh} in um
proc macro_box {pattern} {
  set box [[macro_named $pattern] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
