// User history against its mutant with the switch compare loaded outside the preparation phase.
module regen_history_prep_shadow (
  input  logic         rst_n,
  input  logic         seq_run_d,
  input  logic [5:0]   seq_phase_d,
  input  logic [15:0]  hist_chip_d,
  input  logic [15:0]  switch_chip_d,
  input  logic [15:0]  hist_ref,
  input  logic [63:0]  set_cur,
  input  logic [63:0]  set_prev,
  input  logic         dec_d,
  input  logic         dec_c,
  input  logic [15:0]  code_rdata
);

  logic         clk;
  logic         started = 1'b0;

  logic         seq_run;
  logic [5:0]   seq_phase;
  logic [15:0]  hist_chip;
  logic [15:0]  switch_chip;

  logic         past_valid = 1'b0;
  logic         past_prep;
  logic         past_run;
  logic [15:0]  past_hist_chip;
  logic [15:0]  past_switch_chip;

  logic [6:0]   didx [2];
  logic [1:0]   cidx [2];
  logic [287:0] history [2];
  logic [31:0]  weights [2];

  // CLOCK AND RESET
  // Both copies start in reset, so nothing is assumed about their state.
  step_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // INPUTS THAT THE MUTANT DEPENDS ON
  // In the block these are registers on clk, the run flag cleared by the
  // history's own reset; the block's proof checks both facts. The other
  // inputs are left free in every solver step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_run <= 1'b0;
    end else begin
      seq_run <= seq_run_d;
    end
  end

  always_ff @(posedge clk) begin
    seq_phase   <= seq_phase_d;
    hist_chip   <= hist_chip_d;
    switch_chip <= switch_chip_d;
  end

  // DESIGN AND MUTANT
  // Scan enable is held low, as in every functional run.
  regen_history #(
    .USER (0)
  ) u_design (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .hist_chip   (hist_chip),
    .hist_ref    (hist_ref),
    .set_cur     (set_cur),
    .set_prev    (set_prev),
    .switch_chip (switch_chip),
    .dec_d       (dec_d),
    .dec_c       (dec_c),
    .code_rdata  (code_rdata),
    .dec_didx    (didx[0]),
    .dec_cidx    (cidx[0]),
    .history     (history[0]),
    .weights     (weights[0])
  );

  regen_history_mutant #(
    .USER (0)
  ) u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .seq_run     (seq_run),
    .seq_phase   (seq_phase),
    .hist_chip   (hist_chip),
    .hist_ref    (hist_ref),
    .set_cur     (set_cur),
    .set_prev    (set_prev),
    .switch_chip (switch_chip),
    .dec_d       (dec_d),
    .dec_c       (dec_c),
    .code_rdata  (code_rdata),
    .dec_didx    (didx[1]),
    .dec_cidx    (cidx[1]),
    .history     (history[1]),
    .weights     (weights[1])
  );

  // PREPARATION PHASE AS THE BLOCK DRIVES IT
  // The block's proof gives this: the phase follows a cycle of the run that
  // is not one, and the chip and the switch chip do not change into it.
  always_ff @(posedge clk) begin
    past_valid       <= 1'b1;
    past_prep        <= u_design.prep;
    past_run         <= seq_run;
    past_hist_chip   <= hist_chip;
    past_switch_chip <= switch_chip;
  end

  always_comb begin
    if (past_valid && u_design.prep) begin
      assume (!past_prep);
      assume (past_run);
      assume (hist_chip == past_hist_chip);
      assume (switch_chip == past_switch_chip);
    end
  end

  // OUTPUTS EQUAL
  always_comb begin
    assert (didx[0] == didx[1]);
    assert (cidx[0] == cidx[1]);
    assert (history[0] == history[1]);
    assert (weights[0] == weights[1]);
  end

endmodule
