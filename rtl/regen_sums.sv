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

  logic clear;

  // PHASES
  // The read-modify-write takes users 0 and 1 in phase 28 and users 2 and 3
  // in 29. Every sum restarts at 31: instead of loading all sum bits, a flag
  // per sum group makes the adder start from the rounding constant of the
  // shift by 8 and the output read 0.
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

  if (LANES == 1) begin : g_one_lane
    // With one lane, sample 0 of every finger is weighted in phases 4 to
    // F + 3 and sample 1 in F + 4 to 2F + 3. The sums of sample 0 are
    // rounded into held values in phase F + 4, and the same sums then
    // restart for sample 1.
    localparam logic [5:0] SWITCH_PHASE = 6'(NUM_FINGERS + 4);

    logic       switch_now;
    logic [3:0] fresh;         // sum of user u has no product yet
    logic [3:0] start;
    logic [3:0] taken;
    logic [1:0] user;
    logic [1:0] pick [2];

    logic signed [ACC_W-1:0] acc_i [2][4];   // antenna, user
    logic signed [ACC_W-1:0] acc_q [2][4];
    logic [9:0]              rounded_i [2][4];
    logic [9:0]              rounded_q [2][4];
    logic [9:0]              held_i [2][4];
    logic [9:0]              held_q [2][4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        switch_now <= 1'b0;
      end else begin
        switch_now <= seq_run && (seq_phase == SWITCH_PHASE - 6'd1);
      end
    end

    // ACCUMULATE
    assign user  = mul_user[1:0];
    assign start = fresh | {4{switch_now}};

    for (genvar u = 0; u < 4; u++) begin : g_hit
      assign taken[u] = mul_valid[0] && (user == 2'(u));
    end

    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic signed [20:0]      product_i;
      logic signed [20:0]      product_q;
      logic signed [ACC_W-1:0] next_i;
      logic signed [ACC_W-1:0] next_q;

      assign product_i = mul_products[42 * a +: 21];
      assign product_q = mul_products[42 * a + 21 +: 21];
      assign next_i    = (start[user] ? ROUNDING : acc_i[a][user]) + ACC_W'(product_i);
      assign next_q    = (start[user] ? ROUNDING : acc_q[a][user]) + ACC_W'(product_q);

      for (genvar u = 0; u < 4; u++) begin : g_user
        assign rounded_i[a][u] = fresh[u] ? 10'd0 : round_sat(acc_i[a][u]);
        assign rounded_q[a][u] = fresh[u] ? 10'd0 : round_sat(acc_q[a][u]);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            acc_i[a][u] <= ROUNDING;
            acc_q[a][u] <= ROUNDING;
          end else if (taken[u]) begin
            acc_i[a][u] <= next_i;
            acc_q[a][u] <= next_q;
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            held_i[a][u] <= '0;
            held_q[a][u] <= '0;
          end else if (switch_now) begin
            held_i[a][u] <= rounded_i[a][u];
            held_q[a][u] <= rounded_q[a][u];
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= '1;
      end else if (clear) begin
        fresh <= '1;
      end else begin
        fresh <= start & ~taken;
      end
    end

    // SUBTRAHENDS
    assign pick[0] = pair_sel ? 2'd2 : 2'd0;
    assign pick[1] = pair_sel ? 2'd3 : 2'd1;

    for (genvar v = 0; v < 2; v++) begin : g_pick
      for (genvar a = 0; a < 2; a++) begin : g_antenna
        localparam int SLOT = 8 * v + 4 * a;

        assign sub_values[10 * SLOT +: 10]       = held_i[a][pick[v]];
        assign sub_values[10 * (SLOT + 1) +: 10] = held_q[a][pick[v]];
        assign sub_values[10 * (SLOT + 2) +: 10] = rounded_i[a][pick[v]];
        assign sub_values[10 * (SLOT + 3) +: 10] = rounded_q[a][pick[v]];
      end
    end

    // Only a known fault fails, so nothing is reported before reset acts
    always_ff @(posedge clk) begin
      assert ((mul_valid[0] && (mul_sample[0] != (seq_phase >= SWITCH_PHASE))) !== 1'b1)
        else $error("regen_sums sample %0d product in phase %0d", mul_sample[0], seq_phase);
    end
  end else begin : g_lanes
    logic [7:0] fresh;          // sum of user u, sample s at [4s+u] has no product yet
    logic [7:0] hit [LANES];
    logic [7:0] taken;

    logic signed [ACC_W-1:0] acc_i [2][2][4];   // antenna, sample, user
    logic signed [ACC_W-1:0] acc_q [2][2][4];

    // ACCUMULATE
    // One adder per lane, antenna and component serves the four users of
    // the lane's sample.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [1:0] user;

      assign user = mul_user[2 * l +: 2];

      for (genvar k = 0; k < 8; k++) begin : g_hit
        assign hit[l][k] = mul_valid[l] && (user == 2'(k % 4)) && (k / 4 == l);
      end

      for (genvar a = 0; a < 2; a++) begin : g_antenna
        logic signed [20:0]      product_i;
        logic signed [20:0]      product_q;
        logic signed [ACC_W-1:0] next_i;
        logic signed [ACC_W-1:0] next_q;

        assign product_i = mul_products[84 * l + 42 * a +: 21];
        assign product_q = mul_products[84 * l + 42 * a + 21 +: 21];
        assign next_i    = (fresh[4 * l + user] ? ROUNDING : acc_i[a][l][user]) + ACC_W'(product_i);
        assign next_q    = (fresh[4 * l + user] ? ROUNDING : acc_q[a][l][user]) + ACC_W'(product_q);

        for (genvar u = 0; u < 4; u++) begin : g_user
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              acc_i[a][l][u] <= ROUNDING;
              acc_q[a][l][u] <= ROUNDING;
            end else if (hit[l][4 * l + u]) begin
              acc_i[a][l][u] <= next_i;
              acc_q[a][l][u] <= next_q;
            end
          end
        end
      end
    end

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

    // Lane l carries sample l
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        assert ((mul_valid[l] && (mul_sample[l] != 1'(l))) !== 1'b1)
          else $error("regen_sums lane %0d carries the other sample", l);
      end
    end
  end

  // No product may meet the restart
  always_ff @(posedge clk) begin
    assert (((|mul_valid) && clear) !== 1'b1)
      else $error("regen_sums product arrives with the restart of the sums");
  end

endmodule
