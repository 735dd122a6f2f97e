// Uplink long scrambling code generator of one user, one chip per period.
module long_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take_chip,
  input  logic        make_chip,
  input  logic [15:0] chip,
  input  logic [15:0] ref_count,
  input  logic [63:0] set_cur,
  input  logic [63:0] set_prev,
  input  logic [15:0] switch_chip,
  output logic        code_sr,
  output logic        code_si
);

  localparam logic [24:0] Y_START = 25'h1ff_ffff;

  logic [15:0] user_chip;

  // Only the code number of the present chip's set is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] set_now;
  logic        use_cur;
  logic        use_cur_last;
  logic [63:0] set_last;
  logic [15:0] user_chip_last;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] frame_chip;
  logic [23:0] code_number;
  logic [24:0] x_state;
  logic [24:0] y_state;

  logic        frame_start;
  logic [24:0] x_now;
  logic [24:0] y_now;
  logic        c1;
  logic        c2_even;
  logic        c2_pair;

  // USER CHIP
  user_timing u_timing (
    .chip           (chip),
    .ref_count      (ref_count),
    .set_cur        (set_cur),
    .set_prev       (set_prev),
    .switch_chip    (switch_chip),
    .use_cur        (use_cur),
    .set_now        (set_now),
    .user_chip      (user_chip),
    .use_cur_last   (use_cur_last),
    .set_last       (set_last),
    .user_chip_last (user_chip_last)
  );

  // The user chip is held for the step a few phases later, which keeps the
  // frame arithmetic and the sequence update in separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_chip  <= 16'd0;
      code_number <= 24'd0;
    end else if (take_chip) begin
      frame_chip  <= user_chip;
      code_number <= set_now[35:12];
    end
  end

  // SEQUENCES
  // Bit j of each state is element m + j of its sequence.
  assign frame_start = (frame_chip == 16'd0);
  assign x_now       = frame_start ? {1'b1, code_number} : x_state;
  assign y_now       = frame_start ? Y_START : y_state;

  assign c1      = x_now[0] ^ y_now[0];
  assign c2_even = x_now[4] ^ x_now[7] ^ x_now[18] ^ y_now[4] ^ y_now[6] ^ y_now[17];
  assign c2_pair = x_now[3] ^ x_now[6] ^ x_now[17] ^ y_now[3] ^ y_now[5] ^ y_now[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= 25'd0;
      y_state <= 25'd0;
      code_sr <= 1'b0;
      code_si <= 1'b0;
    end else if (make_chip) begin
      x_state <= {x_now[3] ^ x_now[0], x_now[24:1]};
      y_state <= {y_now[3] ^ y_now[2] ^ y_now[1] ^ y_now[0], y_now[24:1]};
      code_sr <= c1;
      // An odd chip takes c2 of the even chip before it, one step back
      if (frame_chip[0]) begin
        code_si <= ~(c1 ^ c2_pair);
      end else begin
        code_si <= c1 ^ c2_even;
      end
    end
  end

endmodule
