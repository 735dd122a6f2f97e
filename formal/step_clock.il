# Clock of the proofs, toggling in every solver step, and the values of the
# step before, on the solver's own clock.
module \step_clock
  wire output 1 \clk
  wire \clk_next
  cell $not $invert
    parameter \A_SIGNED 0
    parameter \A_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \clk
    connect \Y \clk_next
  end
  cell $ff $toggle
    parameter \WIDTH 1
    connect \D \clk_next
    connect \Q \clk
  end
end

module \step_sample
  wire width 64 input 1 \d
  wire width 64 output 2 \q
  cell $ff $sample
    parameter \WIDTH 64
    connect \D \d
    connect \Q \q
  end
end
