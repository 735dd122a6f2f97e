// Per-user sums of one stage over the fingers and both antennas.
module comb_sum (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               clear,

  input  logic               lane0_valid,
  input  logic [1:0]         lane0_user,
  input  logic signed [18:0] lane0_re,
  input  logic signed [18:0] lane0_im,
  input  logic               lane1_valid,
  input  logic [1:0]         lane1_user,
  input  logic signed [18:0] lane1_re,
  input  logic signed [18:0] lane1_im,

  output logic [103:0]       sum_re,     // 26 bits per user
  output logic [103:0]       sum_im
);

  // Both antennas of a stage handle the same finger in the same cycle.
  logic [1:0]         user;
  logic signed [25:0] add_re;
  logic signed [25:0] add_im;

  assign user   = lane0_user;
  assign add_re = (lane0_valid ? 26'(lane0_re) : 26'sd0) + (lane1_valid ? 26'(lane1_re) : 26'sd0);
  assign add_im = (lane0_valid ? 26'(lane0_im) : 26'sd0) + (lane1_valid ? 26'(lane1_im) : 26'sd0);

  for (genvar u = 0; u < 4; u++) begin : g_user
    logic signed [25:0] total_re;
    logic signed [25:0] total_im;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total_re <= '0;
        total_im <= '0;
      end else if (clear) begin
        total_re <= '0;
        total_im <= '0;
      end else if ((lane0_valid || lane1_valid) && (user == 2'(u))) begin
        total_re <= total_re + add_re;
        total_im <= total_im + add_im;
      end
    end

    assign sum_re[26*u+:26] = total_re;
    assign sum_im[26*u+:26] = total_im;
  end

  always_ff @(posedge clk) begin
    assert (((lane0_valid != lane1_valid) || (lane0_valid && (lane0_user != lane1_user))) !== 1'b1)
      else $error("comb_sum: antennas disagree on the symbol");
  end

endmodule
