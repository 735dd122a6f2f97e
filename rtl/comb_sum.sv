// Per-user sums of one part of one stage over the fingers and both antennas.
module comb_sum #(
  parameter int SUM_BITS = 26
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear,

  input  logic                  lane0_valid,
  input  logic [1:0]            lane0_user,
  input  logic signed [18:0]    lane0_value,
  input  logic                  lane1_valid,
  input  logic [1:0]            lane1_user,
  input  logic signed [18:0]    lane1_value,

  output logic [4*SUM_BITS-1:0] sum          // SUM_BITS per user
);

  // Both antennas of a stage handle the same finger in the same cycle, so
  // one adder serves the four users.
  logic                       add;
  logic [1:0]                 user;
  logic signed [SUM_BITS-1:0] total [4];
  logic signed [SUM_BITS-1:0] next;

  assign add  = lane0_valid || lane1_valid;
  assign user = lane0_user;
  assign next = total[user]
              + (lane0_valid ? SUM_BITS'(lane0_value) : '0)
              + (lane1_valid ? SUM_BITS'(lane1_value) : '0);

  for (genvar u = 0; u < 4; u++) begin : g_user
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total[u] <= '0;
      end else if (clear) begin
        total[u] <= '0;
      end else if (add && (user == 2'(u))) begin
        total[u] <= next;
      end
    end

    assign sum[SUM_BITS*u+:SUM_BITS] = total[u];
  end

  always_ff @(posedge clk) begin
    assert (((lane0_valid != lane1_valid) || (lane0_valid && (lane0_user != lane1_user))) !== 1'b1)
      else $error("comb_sum: antennas disagree on the symbol");
  end

endmodule
