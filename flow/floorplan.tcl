source flow/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE SIZE
# The core holds the synthesized cells and the macros at the starting
# utilization, and the die is the 3:2 outline round it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]

set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set die_height [expr {($margin * ($aspect + 1) + sqrt(($margin * ($aspect + 1)) ** 2 - $aspect * (4 * $margin ** 2 - $core_target))) / $aspect}]

# The core's corner sits on the site grid counted from the die's origin, and
# the die keeps exactly 3:2.
set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($margin / $site_width)}]
set margin_y [expr {$row_height * ceil($margin / $row_height)}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {round(($core_height + 2 * $margin_y) * 100) / 100.0}]
set die_width [expr {round($aspect * $die_height * 200) / 200.0}]
set core_width [expr {$site_width * floor(($die_width - 2 * $margin_x) / $site_width)}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# The cells sit on a 0.48 by 0.42 grid, which the kit's own tracks miss.
set core_x $margin_x
set core_y $margin_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 \
    -x_offset [expr {fmod($core_x, 0.48)}] -y_offset [expr {fmod($core_y, 0.42)}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
proc place_bank {pattern x y orientation} {
  set inst [macro_named $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return $inst
}

proc macro_width {pattern} {
  lassign [macro_box $pattern] xl yl xh yh
  expr {$xh - $xl}
}

proc macro_height {pattern} {
  lassign [macro_box $pattern] xl yl xh yh
  expr {$yh - $yl}
}

set core_left $core_x
set core_bottom $core_y
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set bank_width [macro_width u_raw0_even]
set bank_height [macro_height u_raw0_even]
set gap $floorplan(macro_gap)

# North row, pins down: residual banks of antenna 0 west and antenna 1 east,
# with the searcher port in the gap between the pairs.
set north_y [expr {$core_top - $bank_height}]
set north_gap [expr {$core_width - 4 * $bank_width - 2 * $gap}]
if {$north_gap < $floorplan(north_gap_min)} {
  error [format "the north row leaves %.1f um for the searcher port, less than %.1f" $north_gap $floorplan(north_gap_min)]
}
place_bank u_res0_even $core_left $north_y R0
place_bank u_res0_odd [expr {$core_left + $bank_width + $gap}] $north_y R0
place_bank u_res1_even [expr {$core_right - 2 * $bank_width - $gap}] $north_y R0
place_bank u_res1_odd [expr {$core_right - $bank_width}] $north_y R0

# South row, pins up: raw banks of antenna 0 west and antenna 1 east, centred
# so that both ends keep a channel.
set south_width [expr {4 * $bank_width + 3 * $gap}]
set south_x [expr {$core_left + $site_width * round(($core_width - $south_width) / 2 / $site_width)}]
set bank 0
foreach pattern {u_raw0_even u_raw0_odd u_raw1_even u_raw1_odd} {
  place_bank $pattern [expr {$south_x + $bank * ($bank_width + $gap)}] $core_bottom MX
  incr bank
}

# Scrambling window against the west edge in the middle of the band,
# unturned, so that its Metal4 supply stripes cross the Metal5 straps, with its
# pins facing down into the band.
set code_height [macro_height u_code]
set band_bottom [expr {$core_bottom + $bank_height}]
set code_y [expr {$band_bottom + $row_height * round((($north_y - $band_bottom) - $code_height) / 2 / $row_height)}]
place_bank u_code $core_left $code_y R0

require_legal_macros

# KEEP-OUTS
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# In front of each pin edge placement may fill only part of the area, so that
# the output flops, address and data drivers and hold delay cells find room.
set depth $floorplan(pin_keepout_depth)
foreach inst [macros] {
  lassign [macro_box [$inst getName]] xl yl xh yh
  if {[$inst getOrient] eq "MX"} {
    set yl [expr {$yh + $floorplan(halo)}]
    set yh [expr {$yl + $depth}]
  } else {
    set yh [expr {$yl - $floorplan(halo)}]
    set yl [expr {$yh - $depth}]
  }
  create_blockage -region [list $xl $yl $xh $yh] -max_density $floorplan(pin_keepout_density)
}

# The channels between banks of a row carry wires, not cells.
foreach {west east} {u_res0_even u_res0_odd u_res1_even u_res1_odd u_raw0_even u_raw0_odd u_raw0_odd u_raw1_even u_raw1_even u_raw1_odd} {
  lassign [macro_box $west] - yl xl yh
  lassign [macro_box $east] xh - - -
  create_blockage -soft -region [list $xl $yl $xh $yh]
}

# PINS
source flow/pins.tcl

# OUTPUT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
