// Facts about the block's own nets that the mutant proofs take as assumptions.
module block_facts (
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        wb_valid,
  input  logic [15:0] wb_ant0_i,
  input  logic [15:0] wb_ant0_q,
  input  logic [15:0] wb_ant1_i,
  input  logic [15:0] wb_ant1_q,
  input  logic        srch_fa_valid,
  input  logic [31:0] srch_fa_data,
  input  logic        sym_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [8:0]  scan_in
);

  logic        clk;
  logic        started = 1'b0;

  logic        past_valid = 1'b0;
  logic        past_prep;
  logic        past_run;
  logic [15:0] past_hist_chip;
  logic [15:0] past_switch_chip;

  logic        slot_edge_in_reset = 1'b0;
  logic [63:0] slot_before;

  logic [63:0] step_now;
  logic [63:0] step_before;
  logic        clk_rise;
  logic        step_after_reset;

  // CLOCK AND RESET
  // The register clock and every port but scan enable and test mode are
  // free. Both resets are held in the first step.
  step_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !rst_reg_n);
    end
  end

  // BLOCK
  // Functional mode: scan enable and test mode low.
  jiujiang_pic u_block (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .wb_valid       (wb_valid),
    .wb_ant0_i      (wb_ant0_i),
    .wb_ant0_q      (wb_ant0_q),
    .wb_ant1_i      (wb_ant1_i),
    .wb_ant1_q      (wb_ant1_q),
    .srch_res_valid (),
    .srch_res_ant   (),
    .srch_res_sof   (),
    .srch_res_data  (),
    .srch_fa_valid  (srch_fa_valid),
    .srch_fa_data   (srch_fa_data),
    .sym_valid      (),
    .sym_i          (),
    .sym_q          (),
    .sym_user       (),
    .sym_chan       (),
    .sym_ready      (sym_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // HISTORY OF USER 0: PREPARATION PHASE
  always_ff @(posedge clk) begin
    past_valid       <= 1'b1;
    past_prep        <= u_block.u_regen.g_user[0].u_history.prep;
    past_run         <= u_block.u_regen.g_user[0].u_history.seq_run;
    past_hist_chip   <= u_block.u_regen.g_user[0].u_history.hist_chip;
    past_switch_chip <= u_block.u_regen.g_user[0].u_history.switch_chip;
  end

  always_comb begin
    if (past_valid && u_block.u_regen.g_user[0].u_history.prep) begin
      assert (!past_prep);
      assert (past_run);
      assert (u_block.u_regen.g_user[0].u_history.hist_chip == past_hist_chip);
      assert (u_block.u_regen.g_user[0].u_history.switch_chip == past_switch_chip);
    end
  end

  // HISTORY OF USER 0: CHANGES ONLY AT A CLOCK EDGE OR IN RESET
  // The mutant's proof takes the run flag, phase, chip and switch chip as
  // registers on clk with the run flag cleared by the history's reset, and
  // that reset released at a clock edge.
  assign step_now = {23'd0,
                      clk,
                      u_block.u_regen.g_user[0].u_history.rst_n,
                      u_block.u_regen.g_user[0].u_history.seq_run,
                      u_block.u_regen.g_user[0].u_history.seq_phase,
                      u_block.u_regen.g_user[0].u_history.hist_chip,
                      u_block.u_regen.g_user[0].u_history.switch_chip};

  step_sample u_step (
    .d (step_now),
    .q (step_before)
  );

  assign clk_rise         = clk && !step_before[40];
  assign step_after_reset = u_block.u_regen.g_user[0].u_history.rst_n && step_before[39];

  always_comb begin
    if (!started) begin
      assert (!u_block.u_regen.g_user[0].u_history.rst_n);
    end
    if (started && !clk_rise && step_after_reset) begin
      assert (step_now[38:0] == step_before[38:0]);
    end
    if (started && !clk_rise) begin
      assert (!(u_block.u_regen.g_user[0].u_history.rst_n && !step_before[39]));
    end
    if (!u_block.u_regen.g_user[0].u_history.rst_n) begin
      assert (!u_block.u_regen.g_user[0].u_history.seq_run);
    end
  end

  // SHAPED SAMPLES: NO ESTIMATE WITHOUT VALID
  always_comb begin
    if (!u_block.u_regen.shp_valid[0]) begin
      assert (u_block.u_regen.shp_e0[15:0] == 16'd0);
      assert (u_block.u_regen.shp_e1[15:0] == 16'd0);
    end
  end

  // STAGE ONE'S SLOT SEQUENCE: RESET
  // Every reset of the slot sequence lasts over a rising clock edge, and the
  // lanes that read its end flags share that reset.
  always_ff @(posedge clk or posedge u_block.u_desp.u_s1_slot.rst_n) begin
    if (u_block.u_desp.u_s1_slot.rst_n) begin
      slot_edge_in_reset <= 1'b0;
    end else begin
      slot_edge_in_reset <= 1'b1;
    end
  end

  step_sample u_slot_step (
    .d ({62'd0, slot_edge_in_reset, u_block.u_desp.u_s1_slot.rst_n}),
    .q (slot_before)
  );

  always_comb begin
    if (started && u_block.u_desp.u_s1_slot.rst_n && !slot_before[0]) begin
      assert (slot_before[1]);
    end
    assert (u_block.u_desp.u_s1_lane0.rst_n == u_block.u_desp.u_s1_slot.rst_n);
    assert (u_block.u_desp.u_s1_lane1.rst_n == u_block.u_desp.u_s1_slot.rst_n);
  end

  // GLUE OF THE USER INFORMATION PROOF
  // desp_user_info_end runs the sequencer, the user sets, the user
  // information unit and the decision queue on their own. Every input that
  // its harness does not leave free is here what the harness gives it: the
  // one clock and reset, the sequencer's outputs, the sets, the strobes and
  // the symbol flags.
  logic seq_run;
  logic [5:0] seq_phase;

  assign seq_run   = u_block.u_seq.seq_run;
  assign seq_phase = u_block.u_seq.seq_phase;

  always_comb begin
    assert (u_block.u_seq.clk == clk);
    assert (u_block.u_desp.u_info.clk == clk);
    assert (u_block.u_comb.u_queue.clk == clk);
    assert (u_block.u_desp.u_info.rst_n == u_block.u_seq.rst_n);
    assert (u_block.u_comb.u_queue.rst_n == u_block.u_seq.rst_n);
    assert (u_block.u_desp.u_info.seq_run == seq_run);
    assert (u_block.u_desp.u_info.seq_phase == seq_phase);
    assert (u_block.u_desp.u_info.seq_period == u_block.u_seq.seq_period);
    assert (u_block.u_desp.u_info.ref_s1 == u_block.u_seq.ref_s1);
    assert (u_block.u_desp.u_info.ref_s2 == u_block.u_seq.ref_s2);
    assert (u_block.u_comb.u_queue.seq_run == seq_run);
    assert (u_block.u_comb.u_queue.seq_phase == seq_phase);
    assert (u_block.u_comb.u_queue.decide == (seq_run && (seq_phase == 6'd27)));
    assert (u_block.u_comb.u_queue.count == (seq_run && (seq_phase == 6'd32)));
    assert (u_block.u_comb.u_queue.s1_sym_dpdch == (u_block.u_desp.u_info.s1_enable & u_block.u_desp.u_info.s1_dpdch_end));
    assert (u_block.u_comb.u_queue.s1_sym_dpcch == (u_block.u_desp.u_info.s1_enable_last & {4{u_block.u_desp.u_info.s1_dpcch_done}}));
    assert (u_block.u_comb.u_queue.s1_count_dpcch == (u_block.u_desp.u_info.s1_enable & {4{u_block.u_desp.u_info.s1_dpcch_end}}));
    assert (u_block.u_comb.u_queue.s2_sym_dpdch == (u_block.u_desp.u_info.s2_enable & u_block.u_desp.u_info.s2_dpdch_end));
    assert (u_block.u_comb.u_queue.s2_count_dpcch == (u_block.u_desp.u_info.s2_enable & {4{u_block.u_desp.u_info.s2_dpcch_end}}));
  end

  for (genvar u = 0; u < 4; u++) begin : g_user_glue
    always_comb begin
      assert (u_block.u_regport.g_user[u].u_user.clk == clk);
      assert (u_block.u_regport.g_user[u].u_user.rst_n == u_block.u_seq.rst_n);
      assert (u_block.u_regport.g_user[u].u_user.decide == (seq_run && (seq_phase == 6'd0)));
      assert (u_block.u_regport.g_user[u].u_user.seq_period == u_block.u_seq.seq_period);
      assert (u_block.u_regport.g_user[u].u_user.ref_gen == u_block.u_seq.ref_gen);
      assert (u_block.u_desp.u_info.user_cur[64*u+:64] == u_block.u_regport.g_user[u].u_user.set_cur);
      assert (u_block.u_desp.u_info.user_prev[64*u+:64] == u_block.u_regport.g_user[u].u_user.set_prev);
      assert (u_block.u_desp.u_info.user_switch[16*u+:16] == u_block.u_regport.g_user[u].u_user.switch_chip);
    end
  end

endmodule
