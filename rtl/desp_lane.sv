// Despreader lane of one stage and antenna: descrambling, accumulators per finger, symbols.
module desp_lane #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Only the index bits are read when there are 16 fingers or fewer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]             ctl_finger,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ctl_sample,
  input  logic                   ctl_code_r,
  input  logic                   ctl_code_i,
  input  logic                   ctl_dpdch_start,
  input  logic [NUM_FINGERS-1:0] acc_open,
  input  logic                   acc_ovsf_neg,
  input  logic                   acc_dpdch_end,
  input  logic                   acc_dpcch_done,
  input  logic [2:0]             sum_shift,

  input  logic [31:0]            rdata,

  output logic signed [9:0] sym_i,
  output logic signed [9:0] sym_q
);

  function automatic int index_bits(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX_BITS = index_bits(NUM_FINGERS);
  localparam int SLOTS      = 1 << INDEX_BITS;

  // DESCRAMBLING
  logic signed [7:0] vi;
  logic signed [7:0] vq;
  logic signed [9:0] total;
  logic signed [9:0] difference;
  logic              swapped;
  logic signed [9:0] mi;
  logic signed [9:0] mq;
  logic              neg_i;
  logic              neg_q;

  assign vi = ctl_sample ? rdata[15:8] : rdata[31:24];
  assign vq = ctl_sample ? rdata[7:0]  : rdata[23:16];

  // (vi + j vq)(sr - j si) with sr, si of +1 for a code bit 0. Each part is
  // vi + vq or vi - vq with a sign, and the sign is applied in the
  // accumulators' adders.
  assign total      = 10'(vi) + 10'(vq);
  assign difference = 10'(vi) - 10'(vq);
  assign swapped    = ctl_code_r ^ ctl_code_i;
  assign mi         = swapped ? difference : total;
  assign mq         = swapped ? total : difference;
  assign neg_i      = ctl_code_r;
  assign neg_q      = ctl_code_r ^ !swapped;

  // ACCUMULATORS
  // Each finger's four accumulators sit behind their own clock gate, opened
  // only in the finger's slot. They are read in the descrambling cycle and
  // written back one cycle later; the same finger returns a period later.
  // Entries past the last finger read 0, so that every finger number reads
  // a defined value.
  logic signed [17:0] acc_di [SLOTS];
  logic signed [17:0] acc_dq [SLOTS];
  logic signed [17:0] acc_ci [SLOTS];
  logic signed [17:0] acc_cq [SLOTS];

  logic signed [9:0] s1_mi;
  logic signed [9:0] s1_mq;
  logic              s1_neg_i;
  logic              s1_neg_q;
  logic signed [17:0] s1_old_di;
  logic signed [17:0] s1_old_dq;
  logic signed [17:0] s1_old_ci;
  logic signed [17:0] s1_old_cq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_mi         <= '0;
      s1_mq         <= '0;
      s1_neg_i      <= 1'b0;
      s1_neg_q      <= 1'b0;
      s1_old_di     <= '0;
      s1_old_dq     <= '0;
      s1_old_ci     <= '0;
      s1_old_cq     <= '0;
    end else begin
      s1_mi         <= mi;
      s1_mq         <= mq;
      s1_neg_i      <= neg_i;
      s1_neg_q      <= neg_q;
      s1_old_di     <= ctl_dpdch_start ? 18'sd0 : acc_di[ctl_finger[INDEX_BITS-1:0]];
      s1_old_dq     <= ctl_dpdch_start ? 18'sd0 : acc_dq[ctl_finger[INDEX_BITS-1:0]];
      s1_old_ci     <= acc_ci[ctl_finger[INDEX_BITS-1:0]];
      s1_old_cq     <= acc_cq[ctl_finger[INDEX_BITS-1:0]];
    end
  end

  logic               sign_di;
  logic               sign_dq;
  logic signed [17:0] new_di;
  logic signed [17:0] new_dq;
  logic signed [17:0] new_ci;
  logic signed [17:0] new_cq;

  // A sign negates through inversion and the carry in, the DPDCH sign with
  // the OVSF chip. |yv| <= 256, so this equals the 10-bit negation.
  function automatic logic signed [17:0] signed_add(input logic signed [17:0] base,
                                                     input logic signed [9:0] part, input logic negate);
    return base + (18'(part) ^ {18{negate}}) + {17'd0, negate};
  endfunction

  assign sign_di = s1_neg_i ^ acc_ovsf_neg;
  assign sign_dq = s1_neg_q ^ acc_ovsf_neg;
  assign new_di  = signed_add(s1_old_di, s1_mi, sign_di);
  assign new_dq  = signed_add(s1_old_dq, s1_mq, sign_dq);
  assign new_ci  = signed_add(acc_dpcch_done ? 18'sd0 : s1_old_ci, s1_mi, s1_neg_i);
  assign new_cq  = signed_add(acc_dpcch_done ? 18'sd0 : s1_old_cq, s1_mq, s1_neg_q);

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_open[f]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic signed [17:0] di_q;
    logic signed [17:0] dq_q;
    logic signed [17:0] ci_q;
    logic signed [17:0] cq_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        di_q <= '0;
        dq_q <= '0;
        ci_q <= '0;
        cq_q <= '0;
      end else begin
        di_q <= new_di;
        dq_q <= new_dq;
        ci_q <= new_ci;
        cq_q <= new_cq;
      end
    end

    assign acc_di[f] = di_q;
    assign acc_dq[f] = dq_q;
    assign acc_ci[f] = ci_q;
    assign acc_cq[f] = cq_q;
  end

  for (genvar f = NUM_FINGERS; f < SLOTS; f++) begin : g_spare
    assign acc_di[f] = '0;
    assign acc_dq[f] = '0;
    assign acc_ci[f] = '0;
    assign acc_cq[f] = '0;
  end

  // SYMBOL ACCUMULATOR
  // A DPCCH symbol is the sum before the restart, a DPDCH symbol the sum
  // including this chip.
  logic signed [17:0] s2_ai;
  logic signed [17:0] s2_aq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_ai <= '0;
      s2_aq <= '0;
    end else begin
      s2_ai <= acc_dpdch_end ? new_di : s1_old_ci;
      s2_aq <= acc_dpdch_end ? new_dq : s1_old_cq;
    end
  end

  // SYMBOL VALUE
  // rsh(v, s) for s >= 1 is floor((floor(v / 2^(s-1)) + 1) / 2).
  function automatic logic signed [9:0] symbol_value(input logic signed [17:0] acc, input logic [2:0] shift);
    logic signed [18:0] scaled;
    logic signed [18:0] rounded;
    scaled  = 19'(acc) >>> (shift - 3'd1);
    rounded = (scaled + 19'sd1) >>> 1;
    if (rounded > 19'sd511) begin
      return 10'sd511;
    end else if (rounded < -19'sd512) begin
      return -10'sd512;
    end
    return rounded[9:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i <= '0;
      sym_q <= '0;
    end else begin
      sym_i <= symbol_value(s2_ai, sum_shift);
      sym_q <= symbol_value(s2_aq, sum_shift);
    end
  end

endmodule
