# Hold repair at every corner loaded. The SRAMs' address and data hold is
# long, so their inputs get sram_margin where every other end gets margin: a
# larger hold uncertainty at their clock pins while the repair runs.
proc repair_hold {margin sram_margin} {
  set clock_pins [get_pins [lmap inst [macros] { string cat [$inst getName] /A_CLK }]]
  set_clock_uncertainty -hold [expr {0.05 + $sram_margin - $margin}] $clock_pins
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $clock_pins
}
