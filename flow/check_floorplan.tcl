# Holds the floorplan, the placed design and the flow's settings to the
# floorplan and scan targets. Prints a line for each check and exits with 1
# if any fails or cannot be made.
source flow/settings.tcl

set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

# One design at a time: the floorplan is measured and dropped before the
# placed design is read.
proc load_design {def} {
  if {[ord::db_has_tech]} { ord::clear }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} { error "cannot read $def" }
  return $block
}

proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

proc box_um {block box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $block $value }
}

proc area_um2 {block master} { expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]} }

proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

# UTILIZATION AT THE FLOORPLAN
# Cells and macros over the core, as synthesis left them.
set first [load_design $::env(FLOORPLAN_DEF)]
set used 0.0
foreach inst [$first getInsts] { set used [expr {$used + [area_um2 $first [$inst getMaster]]}] }
lassign [box_um $first [$first getCoreArea]] xl yl xh yh
set utilization [expr {100 * $used / (($xh - $xl) * ($yh - $yl))}]
set target [expr {100 * $floorplan(utilization)}]
verdict utilization [expr {abs($utilization - $target) <= 1.0}] [format "%.2f%% of the core, target %.0f%% within a point" $utilization $target]

# OUTLINE
set block [load_design $::env(PLACED_DEF)]
lassign [box_um $block [$block getDieArea]] die_xl die_yl die_xh die_yh
set aspect [expr {($die_xh - $die_xl) / ($die_yh - $die_yl)}]
verdict outline [expr {abs($aspect - $floorplan(aspect)) <= 0.005 * $floorplan(aspect)}] \
  [format "die %.2f x %.2f um, aspect %.4f" [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}] $aspect]
lassign [box_um $block [$block getCoreArea]] core_xl core_yl core_xh core_yh

# MACROS
# The pin edge of a master is the edge that its signal pins touch; the
# orientation turns it.
proc pin_edge {block inst} {
  set master [$inst getMaster]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} { lappend edges bottom }
    if {[$box yMax] == [$master getHeight]} { lappend edges top }
    if {[$box xMin] == 0} { lappend edges left }
    if {[$box xMax] == [$master getWidth]} { lappend edges right }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} { error "[$master getName] has pins on [llength $edges] edges" }
  set turned {R0 {} MX {bottom top top bottom} MY {left right right left} R180 {bottom top top bottom left right right left}}
  set edge [lindex $edges 0]
  set map [dict get $turned [$inst getOrient]]
  if {[dict exists $map $edge]} { set edge [dict get $map $edge] }
  return $edge
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_boxes $inst [box_um $block [$inst getBBox]] }
}
set expected {u_res0_even R0 u_res0_odd R0 u_res1_even R0 u_res1_odd R0
              u_raw0_even MX u_raw0_odd MX u_raw1_even MX u_raw1_odd MX u_code {R0 MX}}
dict for {bank orientations} $expected {
  set found [lmap inst [dict keys $macro_boxes] { if {[string match *$bank* [$inst getName]]} { set inst } else continue }]
  if {[llength $found] != 1} { verdict orientation/$bank 0 "[llength $found] macros match"; continue }
  set inst [lindex $found 0]
  verdict orientation/$bank [expr {[$inst getOrient] in $orientations}] "[$inst getOrient], allowed $orientations"

  # The strip in front of the pin edge lies in the core and under no macro.
  lassign [dict get $macro_boxes $inst] xl yl xh yh
  set edge [pin_edge $block $inst]
  set probe 5.0
  set strip [dict get [dict create \
    bottom [list $xl [expr {$yl - $probe}] $xh $yl] top [list $xl $yh $xh [expr {$yh + $probe}]] \
    left [list [expr {$xl - $probe}] $yl $xl $yh] right [list $xh $yl [expr {$xh + $probe}] $yh]] $edge]
  lassign $strip sxl syl sxh syh
  set inside [expr {$sxl >= $core_xl && $syl >= $core_yl && $sxh <= $core_xh && $syh <= $core_yh}]
  set covered 0
  dict for {other box} $macro_boxes { if {$other ne $inst && [overlaps $strip $box]} { set covered 1 } }
  verdict pin_edge/$bank [expr {$inside && !$covered}] "pins on the $edge edge"

  # KEEP-OUTS
  set partial 0
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density <= 0 || $density >= 100} continue
    if {[overlaps $strip [box_um $block [$blockage getBBox]]]} { set partial 1 }
  }
  set halo 1
  foreach row [$block getRows] {
    if {[overlaps [box_um $block [$row getBBox]] [list [expr {$xl - $floorplan(halo) + 0.01}] [expr {$yl - $floorplan(halo) + 0.01}] \
         [expr {$xh + $floorplan(halo) - 0.01}] [expr {$yh + $floorplan(halo) - 0.01}]]]} { set halo 0 }
  }
  verdict keepout/$bank [expr {$partial && $halo}] "partial blockage at the pin edge [expr {$partial ? "present" : "missing"}], rows [expr {$halo ? "clear of" : "inside"}] the halo"
}

# PIN SIDES
set sides {left {clk rst_n wb_* scan_en test_mode scan_in* scan_out*} top {srch_*} right {clk_reg rst_reg_n sym_* reg_*}}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides { foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } } }
  set box [box_um $block [$bterm getBBox]]
  lassign $box xl yl xh yh
  set at [expr {$xl <= $die_xl ? "left" : $xh >= $die_xh ? "right" : $yh >= $die_yh ? "top" : $yl <= $die_yl ? "bottom" : "inside"}]
  if {$side eq "" || $at ne $side} { lappend misplaced "$name ($at)" }
  incr counted
}
verdict pin_sides [expr {![llength $misplaced]}] "$counted ports checked[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"

# SCAN CHAINS
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }

# Sinks of a net through buffers and inverters, as {pin inverted}: pins of
# other cells, and ports.
proc sinks {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set out [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} { lappend found {*}[sinks $out [expr {$inverted ^ [is_inverter $inst]}]] }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list $bterm $inverted] }
  return $found
}

# The pin's own name for a cell pin, the port's name for a port.
proc pin_name {object} {
  if {[string match *dbBTerm* $object]} { return [$object getName] }
  return [[$object getMTerm] getName]
}

proc clock_root {net} {
  set ports [$net getBTerms]
  if {[llength $ports]} { return [[lindex $ports 0] getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_root [$input getNet]] }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops } }
set lengths {}
set stitched 0
set chain_count [expr {$scan(main_chains) + $scan(register_chains)}]
for {set index 0} {$index < $chain_count} {incr index} {
  set problems {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set inversions 0
  set last ""
  while 1 {
    set next [lmap sink [sinks $net] { if {[pin_name [lindex $sink 0]] eq "SCD" || [string match scan_out* [pin_name [lindex $sink 0]]]} { set sink } else continue }]
    if {[llength $next] != 1} { lappend problems "[llength $next] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
    lassign [lindex $next 0] sink inverted
    if {$inverted} { incr inversions }
    if {[string match scan_out* [pin_name $sink]]} {
      if {[pin_name $sink] ne "scan_out\[$index\]"} { lappend problems "ends on [pin_name $sink]" }
      break
    }
    set last [$sink getInst]
    lappend clocks [clock_root [[$last findITerm CLK] getNet]]
    incr length
    if {$length > $scan_flops} { lappend problems "loops"; break }
    set net [[$last findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} { lappend problems "clocks $clocks" }
  if {$inversions} { lappend problems "$inversions inverted steps" }
  if {$last ne "" && [string match *meta_q* [$last getName]]} { lappend problems "ends on the synchronizer stage [$last getName]" }
  verdict chain/$index [expr {![llength $problems] && $length}] "$length flops on [join $clocks ,][expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
  if {$index < $scan(main_chains)} { lappend lengths $length }
  incr stitched $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chain_balance [expr {$spread <= 1}] "main chains $lengths"
verdict chain_cover [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"

set enabled 0
set inverted 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  if {[pin_name [lindex $sink 0]] ne "SCE"} continue
  if {[lindex $sink 1]} { incr inverted } else { incr enabled }
}
verdict scan_enable [expr {$enabled >= $scan_flops && !$inverted}] "scan_en reaches $enabled SCE pins, $inverted of them inverted"

# LAYERS
set allowed [list $layers(signal_bottom) Metal2 Metal3 Metal4 $layers(signal_top)]
verdict routing_layers [expr {$layers(signal_bottom) eq "Metal1" && $layers(signal_top) eq "Metal5"}] \
  "signals on $layers(signal_bottom) to $layers(signal_top)"
set place_script [read [open flow/place.tcl]]
verdict routing_setting [string match {*set_routing_layers -signal $layers(signal_bottom)-$layers(signal_top)*} $place_script] \
  "placement and routing take the layers from the settings"
set on_chip_layer {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {$layer eq $layers(chip_only)} { lappend on_chip_layer [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $layers(chip_only)} { lappend on_chip_layer [$bterm getName] }
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $allowed} { lappend on_chip_layer "[$bterm getName] on $layer" }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne $layers(supply_pins)} { lappend on_chip_layer "[$bterm getName] on $layer" }
    }
  }
}
verdict free_layers [expr {![llength $on_chip_layer]}] "$layers(chip_only) free, signal pins on $layers(signal_bottom) to $layers(signal_top), supply pins on $layers(supply_pins)[expr {[llength $on_chip_layer] ? ": [lsort -unique $on_chip_layer]" : ""}]"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
