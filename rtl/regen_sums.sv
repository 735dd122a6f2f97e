// Per-user sums of the weighted finger samples, rounded into subtrahends as the read-modify-write takes them.
module regen_sums #(
  parameter int NUM_FINGERS = 16,
  parameter int LANES       = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 seq_run,
  input  logic [5:0]           seq_phase,
  input  logic [LANES-1:0]     mul_valid,
  input  logic [2*LANES-1:0]   mul_user,       // lane l at [2l+1:2l]
  input  logic [LANES-1:0]     mul_sample,
  input  logic [84*LANES-1:0]  mul_products,   // lane l at [84l+83:84l]
  input  logic                 pair_sel,       // users 2 and 3 instead of 0 and 1
  output logic [159:0]         sub_values      // Q(2 pair_sel + v, a, s) component c at [10(8v+4a+2s+c)+9 : ...]
);

  // A weighted finger sample stays within 21 bits, whatever the weights.
  localparam int ACC_W = 21 + $clog2(NUM_FINGERS);
  localparam logic [5:0] CLEAR_PHASE = 6'd31;
  localparam logic signed [ACC_W-1:0] ROUNDING = ACC_W'(128);

  logic       clear;
  logic [7:0] fresh;          // sum of user u, sample s at [4s+u] has no product yet

  logic signed [ACC_W-1:0] acc_i [2][2][4];   // antenna, sample, user
  logic signed [ACC_W-1:0] acc_q [2][2][4];

  // PHASES
  // The read-modify-write takes users 0 and 1 in phase 28 and users 2 and 3
  // in 29. Every sum restarts at 31: instead of loading all sum bits, a flag
  // per user and sample makes the adder start from the rounding constant of
  // the shift by 8 and the output read 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= seq_run && (seq_phase == CLEAR_PHASE - 6'd1);
    end
  end

  function automatic logic [9:0] round_sat(input logic signed [ACC_W-1:0] biased);
    logic signed [ACC_W-9:0] shifted;
    shifted = (ACC_W - 8)'(biased >>> 8);
    if (shifted > (ACC_W - 8)'(511)) begin
      return 10'h1FF;
    end else if (shifted < -(ACC_W - 8)'(512)) begin
      return 10'h200;
    end else begin
      return shifted[9:0];
    end
  endfunction

  // ACCUMULATE
  // One adder per lane, antenna and component serves the four users. With
  // one lane it also serves both samples.
  logic [7:0] hit [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] user;
    logic       sample;

    assign user   = mul_user[2 * l +: 2];
    assign sample = (LANES == 1) ? mul_sample[l] : 1'(l);

    for (genvar k = 0; k < 8; k++) begin : g_hit
      assign hit[l][k] = mul_valid[l] && (user == 2'(k % 4)) && (sample == 1'(k / 4));
    end

    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic signed [20:0]      product_i;
      logic signed [20:0]      product_q;
      logic signed [ACC_W-1:0] base_i;
      logic signed [ACC_W-1:0] base_q;
      logic signed [ACC_W-1:0] next_i;
      logic signed [ACC_W-1:0] next_q;

      assign product_i = mul_products[84 * l + 42 * a +: 21];
      assign product_q = mul_products[84 * l + 42 * a + 21 +: 21];

      assign base_i = fresh[4 * sample + user] ? ROUNDING : acc_i[a][sample][user];
      assign base_q = fresh[4 * sample + user] ? ROUNDING : acc_q[a][sample][user];
      assign next_i = base_i + ACC_W'(product_i);
      assign next_q = base_q + ACC_W'(product_q);

      for (genvar k = 0; k < 8; k++) begin : g_sum
        if ((LANES == 1) || (k / 4 == l)) begin : g_used
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              acc_i[a][k / 4][k % 4] <= ROUNDING;
              acc_q[a][k / 4][k % 4] <= ROUNDING;
            end else if (hit[l][k]) begin
              acc_i[a][k / 4][k % 4] <= next_i;
              acc_q[a][k / 4][k % 4] <= next_q;
            end
          end
        end
      end
    end
  end

  // FRESH FLAGS
  logic [7:0] taken;

  always_comb begin
    taken = '0;
    for (int l = 0; l < LANES; l++) begin
      taken = taken | hit[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
    end else if (clear) begin
      fresh <= '1;
    end else begin
      fresh <= fresh & ~taken;
    end
  end

  // SUBTRAHENDS
  for (genvar v = 0; v < 2; v++) begin : g_pick
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      for (genvar s = 0; s < 2; s++) begin : g_sample
        localparam int SLOT = 8 * v + 4 * a + 2 * s;

        logic       empty;
        logic [9:0] value_i;
        logic [9:0] value_q;

        assign empty   = pair_sel ? fresh[4 * s + 2 + v] : fresh[4 * s + v];
        assign value_i = round_sat(pair_sel ? acc_i[a][s][2 + v] : acc_i[a][s][v]);
        assign value_q = round_sat(pair_sel ? acc_q[a][s][2 + v] : acc_q[a][s][v]);

        assign sub_values[10 * SLOT +: 10]       = empty ? 10'd0 : value_i;
        assign sub_values[10 * (SLOT + 1) +: 10] = empty ? 10'd0 : value_q;
      end
    end
  end

  // No product may meet the restart
  always_ff @(posedge clk) begin
    assert (((|mul_valid) && clear) !== 1'b1)
      else $error("regen_sums product arrives with the restart of the sums");
  end

endmodule
