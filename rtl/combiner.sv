// Combiner: pilot estimates, maximal-ratio combining, decisions, add-back and symbol output.
module combiner #(
  parameter int NUM_FINGERS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               seq_run,
  input  logic [5:0]         seq_phase,

  input  logic [3:0]         s1_sym_dpdch,
  input  logic [3:0]         s1_sym_dpcch,
  input  logic [3:0]         s1_count_dpcch,
  input  logic [3:0]         s2_sym_dpdch,
  input  logic [3:0]         s2_sym_dpcch,
  input  logic [3:0]         s2_count_dpcch,
  input  logic [31:0]        s2_weight_d,
  input  logic [31:0]        s2_weight_c,
  input  logic [19:0]        s2_shift_d,
  input  logic [19:0]        s2_shift_c,

  input  logic               s1_desc_valid,
  input  logic               s1_desc_dpdch,
  input  logic [4:0]         s1_desc_finger,
  input  logic [1:0]         s1_desc_user,
  input  logic               s1_desc_use,
  input  logic [31:0]        s1_desc_estimate,
  input  logic [4:0]         s1_desc_pilot,
  input  logic               s2_desc_valid,
  input  logic               s2_desc_dpdch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]         s2_desc_finger,    // stage two needs no finger number
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         s2_desc_user,
  input  logic               s2_desc_use,
  input  logic [31:0]        s2_desc_estimate,

  input  logic               s1_lane0_valid,
  input  logic signed [9:0]  s1_lane0_i,
  input  logic signed [9:0]  s1_lane0_q,
  input  logic               s1_lane1_valid,
  input  logic signed [9:0]  s1_lane1_i,
  input  logic signed [9:0]  s1_lane1_q,
  input  logic               s2_lane0_valid,
  input  logic signed [9:0]  s2_lane0_i,
  input  logic signed [9:0]  s2_lane0_q,
  input  logic               s2_lane1_valid,
  input  logic signed [9:0]  s2_lane1_i,
  input  logic signed [9:0]  s2_lane1_q,

  output logic               est_we,
  output logic [4:0]         est_finger,
  output logic [31:0]        est_value,

  input  logic [27:0]        regen_dec_didx,
  input  logic [7:0]         regen_dec_cidx,
  output logic [3:0]         regen_dec_d,
  output logic [3:0]         regen_dec_c,

  output logic               sym_valid,
  output logic [7:0]         sym_i,
  output logic [7:0]         sym_q,
  output logic [1:0]         sym_user,
  output logic               sym_chan,
  input  logic               sym_ready,
  output logic               sym_drop_pulse
);

  // Stage-one sums are complete at the end of phase 26 and stage-two sums
  // at the end of phase 27, for every NUM_FINGERS up to 20.
  localparam logic [5:0] CLEAR_PHASE  = 6'd2;
  localparam logic [5:0] DECIDE_PHASE = 6'd27;
  localparam logic [5:0] SOFT_PHASE   = 6'd27;
  localparam logic [5:0] COUNT_PHASE  = 6'd32;

  // A product is at most 2^17 in magnitude and a chip adds at most two per
  // finger and user, so these bits hold every sum exactly.
  function automatic int index_bits(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SUM_BITS = 19 + index_bits(2 * NUM_FINGERS);

  // PHASE STROBES
  logic clear;
  logic decide;
  logic soft_start;
  logic count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear  <= 1'b0;
      decide <= 1'b0;
      soft_start <= 1'b0;
      count  <= 1'b0;
    end else begin
      clear  <= seq_run && (seq_phase == CLEAR_PHASE - 6'd1);
      decide <= seq_run && (seq_phase == DECIDE_PHASE - 6'd1);
      soft_start <= seq_run && (seq_phase == SOFT_PHASE - 6'd1);
      count  <= seq_run && (seq_phase == COUNT_PHASE - 6'd1);
    end
  end

  // STAGE-ONE DESCRIPTOR
  // Four cycles bring the descriptor level with the lanes' symbols.
  localparam int DESC_BITS = 1 + 1 + 5 + 2 + 1 + 32 + 5;

  logic [DESC_BITS-1:0] s1_desc_line [4];
  logic                 d1_valid;
  logic                 d1_dpdch;
  logic [4:0]           d1_finger;
  logic [1:0]           d1_user;
  logic                 d1_use;
  logic [31:0]          d1_estimate;
  logic [4:0]           d1_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        s1_desc_line[i] <= '0;
      end
    end else begin
      s1_desc_line[0] <= {s1_desc_valid, s1_desc_dpdch, s1_desc_finger, s1_desc_user,
                          s1_desc_use, s1_desc_estimate, s1_desc_pilot};
      for (int i = 1; i < 4; i++) begin
        s1_desc_line[i] <= s1_desc_line[i-1];
      end
    end
  end

  assign {d1_valid, d1_dpdch, d1_finger, d1_user, d1_use, d1_estimate, d1_pilot} = s1_desc_line[3];

  // PILOT ESTIMATES
  comb_pilot #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_pilot (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (d1_valid),
    .desc_dpdch  (d1_dpdch),
    .desc_finger (d1_finger),
    .desc_pilot  (d1_pilot),
    .c0_i        (s1_lane0_i),
    .c0_q        (s1_lane0_q),
    .c1_i        (s1_lane1_i),
    .c1_q        (s1_lane1_q),
    .est_we      (est_we),
    .est_finger  (est_finger),
    .est_value   (est_value)
  );

  // DECISIONS FOR STAGE TWO
  logic [3:0] s2_dec_d;
  logic [3:0] s2_dec_c;

  // STAGE ONE
  logic               s1_p0_valid;
  logic [1:0]         s1_p0_user;
  logic signed [18:0] s1_p0_re;
  logic signed [18:0] s1_p0_im;
  logic               s1_p1_valid;
  logic [1:0]         s1_p1_user;
  logic signed [18:0] s1_p1_re;
  logic signed [18:0] s1_p1_im;

  comb_mrc #(
    .STAGE (1)
  ) u_s1_mrc0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (d1_valid),
    .desc_dpdch    (d1_dpdch),
    .desc_user     (d1_user),
    .desc_use      (d1_use),
    .desc_estimate (d1_estimate[15:0]),
    .desc_negate   (1'b0),
    .desc_weight   (8'd0),
    .sym_valid     (s1_lane0_valid),
    .sym_i         (s1_lane0_i),
    .sym_q         (s1_lane0_q),
    .out_valid     (s1_p0_valid),
    .out_user      (s1_p0_user),
    .out_re        (s1_p0_re),
    .out_im        (s1_p0_im)
  );

  comb_mrc #(
    .STAGE (1)
  ) u_s1_mrc1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (d1_valid),
    .desc_dpdch    (d1_dpdch),
    .desc_user     (d1_user),
    .desc_use      (d1_use),
    .desc_estimate (d1_estimate[31:16]),
    .desc_negate   (1'b0),
    .desc_weight   (8'd0),
    .sym_valid     (s1_lane1_valid),
    .sym_i         (s1_lane1_i),
    .sym_q         (s1_lane1_q),
    .out_valid     (s1_p1_valid),
    .out_user      (s1_p1_user),
    .out_re        (s1_p1_re),
    .out_im        (s1_p1_im)
  );

  // Stage one keeps Re Zd or Im Zc, whichever the chip's decisions need
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0]    s1_p0_unused;
  logic signed [18:0]    s1_p1_unused;
  logic [4*SUM_BITS-1:0] s1_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign s1_p0_unused = s1_p0_im;
  assign s1_p1_unused = s1_p1_im;

  comb_sum #(
    .SUM_BITS (SUM_BITS)
  ) u_s1_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .lane0_valid (s1_p0_valid),
    .lane0_user  (s1_p0_user),
    .lane0_value (s1_p0_re),
    .lane1_valid (s1_p1_valid),
    .lane1_user  (s1_p1_user),
    .lane1_value (s1_p1_re),
    .sum         (s1_sum)
  );

  always_ff @(posedge clk) begin
    assert ((d1_valid && ((d1_dpdch && (s1_sym_dpcch != 4'd0)) || (!d1_dpdch && (s1_sym_dpdch != 4'd0)))) !== 1'b1)
      else $error("combiner: DPDCH and DPCCH symbols in one stage-one chip");
  end

  // DECISION QUEUES
  logic [3:0] s1_neg;

  for (genvar u = 0; u < 4; u++) begin : g_sign
    assign s1_neg[u] = s1_sum[SUM_BITS*u+SUM_BITS-1];
  end

  comb_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .seq_run        (seq_run),
    .seq_phase      (seq_phase),
    .decide         (decide),
    .count          (count),
    .s1_sym_dpdch   (s1_sym_dpdch),
    .s1_sym_dpcch   (s1_sym_dpcch),
    .s1_count_dpcch (s1_count_dpcch),
    .s1_neg         (s1_neg),
    .s2_sym_dpdch   (s2_sym_dpdch),
    .s2_count_dpcch (s2_count_dpcch),
    .s2_dec_d       (s2_dec_d),
    .s2_dec_c       (s2_dec_c),
    .regen_dec_didx (regen_dec_didx),
    .regen_dec_cidx (regen_dec_cidx),
    .regen_dec_d    (regen_dec_d),
    .regen_dec_c    (regen_dec_c)
  );

  // STAGE TWO
  // Both antennas take the decision and weight of the descriptor's user.
  logic       s2_desc_negate;
  logic [7:0] s2_desc_weight;

  assign s2_desc_negate = s2_desc_dpdch ? s2_dec_d[s2_desc_user] : s2_dec_c[s2_desc_user];
  assign s2_desc_weight = s2_desc_dpdch ? s2_weight_d[8*s2_desc_user+:8] : s2_weight_c[8*s2_desc_user+:8];

  // The queue changes the stage-two decisions one user a cycle in phases
  // 33 to 0, and the first descriptor comes in phase 1.
  always_ff @(posedge clk) begin
    assert ((seq_run && s2_desc_valid && ((seq_phase >= 6'd34) || (seq_phase == 6'd0))) !== 1'b1)
      else $error("combiner: stage-two descriptor while its decisions change");
  end

  logic               s2_p0_valid;
  logic [1:0]         s2_p0_user;
  logic signed [18:0] s2_p0_re;
  logic signed [18:0] s2_p0_im;
  logic               s2_p1_valid;
  logic [1:0]         s2_p1_user;
  logic signed [18:0] s2_p1_re;
  logic signed [18:0] s2_p1_im;

  comb_mrc #(
    .STAGE (2)
  ) u_s2_mrc0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (s2_desc_valid),
    .desc_dpdch    (s2_desc_dpdch),
    .desc_user     (s2_desc_user),
    .desc_use      (s2_desc_use),
    .desc_estimate (s2_desc_estimate[15:0]),
    .desc_negate   (s2_desc_negate),
    .desc_weight   (s2_desc_weight),
    .sym_valid     (s2_lane0_valid),
    .sym_i         (s2_lane0_i),
    .sym_q         (s2_lane0_q),
    .out_valid     (s2_p0_valid),
    .out_user      (s2_p0_user),
    .out_re        (s2_p0_re),
    .out_im        (s2_p0_im)
  );

  comb_mrc #(
    .STAGE (2)
  ) u_s2_mrc1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (s2_desc_valid),
    .desc_dpdch    (s2_desc_dpdch),
    .desc_user     (s2_desc_user),
    .desc_use      (s2_desc_use),
    .desc_estimate (s2_desc_estimate[31:16]),
    .desc_negate   (s2_desc_negate),
    .desc_weight   (s2_desc_weight),
    .sym_valid     (s2_lane1_valid),
    .sym_i         (s2_lane1_i),
    .sym_q         (s2_lane1_q),
    .out_valid     (s2_p1_valid),
    .out_user      (s2_p1_user),
    .out_re        (s2_p1_re),
    .out_im        (s2_p1_im)
  );

  logic [4*SUM_BITS-1:0] s2_sum_re;
  logic [4*SUM_BITS-1:0] s2_sum_im;

  comb_sum #(
    .SUM_BITS (SUM_BITS)
  ) u_s2_sum_re (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .lane0_valid (s2_p0_valid),
    .lane0_user  (s2_p0_user),
    .lane0_value (s2_p0_re),
    .lane1_valid (s2_p1_valid),
    .lane1_user  (s2_p1_user),
    .lane1_value (s2_p1_re),
    .sum         (s2_sum_re)
  );

  comb_sum #(
    .SUM_BITS (SUM_BITS)
  ) u_s2_sum_im (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .lane0_valid (s2_p0_valid),
    .lane0_user  (s2_p0_user),
    .lane0_value (s2_p0_im),
    .lane1_valid (s2_p1_valid),
    .lane1_user  (s2_p1_user),
    .lane1_value (s2_p1_im),
    .sum         (s2_sum_im)
  );

  // SOFT SYMBOLS
  logic        push_valid;
  logic [18:0] push_data;

  comb_soft #(
    .SUM_BITS (SUM_BITS)
  ) u_soft (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (soft_start),
    .sym_dpdch  (s2_sym_dpdch),
    .sym_dpcch  (s2_sym_dpcch),
    .shift_d    (s2_shift_d),
    .shift_c    (s2_shift_c),
    .sum_re     (s2_sum_re),
    .sum_im     (s2_sum_im),
    .push_valid (push_valid),
    .push_data  (push_data)
  );

  // SYMBOL FIFO AND OUTPUT
  logic        fifo_wr_commit;
  logic        fifo_rd_en;
  logic [18:0] fifo_rd_data;
  logic        fifo_empty;
  logic        fifo_full;

  comb_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_commit (fifo_wr_commit),
    .rd_en     (fifo_rd_en),
    .wr_data   (push_data),
    .rd_data   (fifo_rd_data),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  comb_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .fifo_wr_commit (fifo_wr_commit),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_empty     (fifo_empty),
    .fifo_full      (fifo_full),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_user       (sym_user),
    .sym_chan       (sym_chan),
    .sym_ready      (sym_ready),
    .drop_pulse     (sym_drop_pulse)
  );

endmodule
