source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan(flop_pairs)
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# A scan twin has two more pins than its plain flop, so the master cannot be
# swapped in place: the flop is made anew under its own name and takes over
# every connection. SCE goes to scan_en now. Until the chains are stitched
# after placement, SCD takes the flop's own output, so that the pin is timed.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$flop findITerm Q] connect $output
  }
  [$flop findITerm SCD] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# Every flop must now be a scan flop, or a chain would have a gap.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain]} { error "registers without a scan twin: [lrange $plain 0 9]" }

# OUTPUT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
