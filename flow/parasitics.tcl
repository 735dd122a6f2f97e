# Resistance of each cut layer as the technology LEF gives it. Comments are
# dropped, and a layer counts only where its own definition says TYPE CUT.
proc lef_cut_resistance {lef} {
  set resistance {}
  set layer ""
  set cut 0
  set source [open $lef]
  foreach line [split [read $source] "\n"] {
    set words [regexp -inline -all {[^\s;]+} [lindex [split $line "#"] 0]]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        if {$layer ne "" && [lindex $words 1] eq "CUT"} { set cut 1 }
      }
      RESISTANCE {
        if {$cut && [llength $words] == 2 && ![dict exists $resistance $layer]} {
          dict set resistance $layer [lindex $words 1]
        }
      }
      END {
        set layer ""
        set cut 0
      }
    }
  }
  close $source
  return $resistance
}

# EXTRACTION
# The kit's setRC.tcl sets every via to a tenth of the LEF's resistance, for
# the estimates before routing, and the database keeps that figure. Extraction
# restores the LEF's figures first, as sign-off does, because the low ones hid
# about 0.1 ns on the longest paths. Each corner then reads the capacitance
# that sign-off gives it.
proc read_extracted {spef} {
  set resistance [lef_cut_resistance $::env(TECH_LEF)]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $resistance $name]} { error "parasitics: $::env(TECH_LEF) gives $name no resistance" }
    $layer setResistance [dict get $resistance $name]
  }
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  foreach corner $::corners {
    set corner_spef [file rootname $spef].$corner.spef
    puts [exec python3 flow/spef_corner.py --corner $corner $spef $corner_spef]
    if {[llength $::corners] == 1} {
      read_spef $corner_spef
    } else {
      read_spef -corner $corner $corner_spef
    }
  }
}
