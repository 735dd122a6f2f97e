// The DPCCH end flag of stage one loaded in every cycle gives the queue the same symbol count at every DPCCH decision.
module desp_user_info_end (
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

  // MUTANT FLAG AND COUNTS
  // The mutant loads the end flag in every cycle instead of phase 32. Its
  // only reader is the queue's DPCCH symbol count, whose only reader is the
  // index of a stage-one DPCCH decision's write, so the shadow counts below
  // are the mutant's counts.
  logic       shadow_end;
  logic [1:0] shadow_count [4];

  always_ff @(posedge clk or negedge u_block.u_desp.u_info.rst_n) begin
    if (!u_block.u_desp.u_info.rst_n) begin
      shadow_end <= 1'b0;
    end else begin
      shadow_end <= (u_block.u_desp.u_info.s1_low_next == 8'hFF);
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_user
    always_ff @(posedge clk or negedge u_block.u_comb.u_queue.rst_n) begin
      if (!u_block.u_comb.u_queue.rst_n) begin
        shadow_count[u] <= 2'd0;
      end else if (u_block.u_comb.u_queue.count) begin
        shadow_count[u] <= shadow_count[u] + 2'(u_block.u_desp.u_info.s1_enable[u] && shadow_end);
      end
    end
  end

  // EQUAL INDEX AT EVERY DPCCH DECISION
  always_comb begin
    if (u_block.u_comb.u_queue.decide && u_block.u_comb.u_queue.s1_sym_dpcch[0]) begin
      assert (shadow_count[0] == u_block.u_comb.u_queue.g_user[0].s1_dpcch_count);
    end
    if (u_block.u_comb.u_queue.decide && u_block.u_comb.u_queue.s1_sym_dpcch[1]) begin
      assert (shadow_count[1] == u_block.u_comb.u_queue.g_user[1].s1_dpcch_count);
    end
    if (u_block.u_comb.u_queue.decide && u_block.u_comb.u_queue.s1_sym_dpcch[2]) begin
      assert (shadow_count[2] == u_block.u_comb.u_queue.g_user[2].s1_dpcch_count);
    end
    if (u_block.u_comb.u_queue.decide && u_block.u_comb.u_queue.s1_sym_dpcch[3]) begin
      assert (shadow_count[3] == u_block.u_comb.u_queue.g_user[3].s1_dpcch_count);
    end
  end

endmodule
