// Weighting and user sums against the mutant whose multiplier valid is stuck at 1, at 12 fingers.
module regen_multiplier_valid_shadow (
  input  logic               rst_n,
  input  logic               seq_run,
  input  logic [5:0]         seq_phase,
  input  logic               pair_sel,
  input  logic               shp_valid,
  input  logic [1:0]         shp_user,
  input  logic               shp_sample,
  input  logic [15:0]        shp_e0,
  input  logic [15:0]        shp_e1,
  input  logic signed [13:0] shp_u_i,
  input  logic signed [13:0] shp_u_q
);

  localparam int NUM_FINGERS = 12;
  localparam int ACC_W = 25;
  localparam logic signed [ACC_W-1:0] ROUNDING = ACC_W'(128);

  logic         clk;
  logic         started = 1'b0;

  logic [1:0]   mul_valid;
  logic [1:0]   mul_user [2];
  logic [1:0]   mul_sample;
  logic [83:0]  mul_products [2];
  logic [159:0] sub_values [2];

  // CLOCK AND RESET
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

  // SHAPED SAMPLES AS THE BLOCK DRIVES THEM
  // The block's proof gives this: a shaped sample without valid carries
  // zero estimates.
  always_comb begin
    if (!shp_valid) begin
      assume ((shp_e0 == 16'd0) && (shp_e1 == 16'd0));
    end
  end

  // DESIGN
  regen_multiplier u_multiplier_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .shp_valid    (shp_valid),
    .shp_user     (shp_user),
    .shp_sample   (shp_sample),
    .shp_e0       (shp_e0),
    .shp_e1       (shp_e1),
    .shp_u_i      (shp_u_i),
    .shp_u_q      (shp_u_q),
    .mul_valid    (mul_valid[0]),
    .mul_user     (mul_user[0]),
    .mul_sample   (mul_sample[0]),
    .mul_products (mul_products[0])
  );

  regen_sums #(
    .NUM_FINGERS (NUM_FINGERS),
    .LANES       (1)
  ) u_sums_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .seq_run      (seq_run),
    .seq_phase    (seq_phase),
    .mul_valid    (mul_valid[0]),
    .mul_user     (mul_user[0]),
    .mul_sample   (mul_sample[0]),
    .mul_products (mul_products[0]),
    .pair_sel     (pair_sel),
    .sub_values   (sub_values[0])
  );

  // MUTANT
  regen_multiplier_mutant u_multiplier_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .shp_valid    (shp_valid),
    .shp_user     (shp_user),
    .shp_sample   (shp_sample),
    .shp_e0       (shp_e0),
    .shp_e1       (shp_e1),
    .shp_u_i      (shp_u_i),
    .shp_u_q      (shp_u_q),
    .mul_valid    (mul_valid[1]),
    .mul_user     (mul_user[1]),
    .mul_sample   (mul_sample[1]),
    .mul_products (mul_products[1])
  );

  regen_sums #(
    .NUM_FINGERS (NUM_FINGERS),
    .LANES       (1)
  ) u_sums_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .seq_run      (seq_run),
    .seq_phase    (seq_phase),
    .mul_valid    (mul_valid[1]),
    .mul_user     (mul_user[1]),
    .mul_sample   (mul_sample[1]),
    .mul_products (mul_products[1]),
    .pair_sel     (pair_sel),
    .sub_values   (sub_values[1])
  );

  // OUTPUTS EQUAL
  always_comb begin
    assert (sub_values[0] == sub_values[1]);
  end

  // STEPS OF THE INDUCTION
  // Proved with the outputs. Without valid the product is zero, so the
  // mutant's sums either match the design's, or are fresh in both, or start
  // from the rounding constant where the design's sum is still fresh.
  always_comb begin
    if (started) begin
      assert (mul_products[0] == mul_products[1]);
      assert (mul_user[0] == mul_user[1]);
      assert (mul_sample[0] == mul_sample[1]);
      assert (mul_valid[0] || (mul_products[0] == 84'd0));
      assert (u_sums_design.clear == u_sums_mutant.clear);
      assert (u_sums_design.g_one_lane.switch_now == u_sums_mutant.g_one_lane.switch_now);
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_user
    logic fresh_design;
    logic fresh_mutant;
    logic same;
    logic mutant_rounding;

    assign fresh_design = u_sums_design.g_one_lane.fresh[u];
    assign fresh_mutant = u_sums_mutant.g_one_lane.fresh[u];

    assign same = (fresh_design == fresh_mutant)
               && (u_sums_design.g_one_lane.acc_i[0][u] == u_sums_mutant.g_one_lane.acc_i[0][u])
               && (u_sums_design.g_one_lane.acc_q[0][u] == u_sums_mutant.g_one_lane.acc_q[0][u])
               && (u_sums_design.g_one_lane.acc_i[1][u] == u_sums_mutant.g_one_lane.acc_i[1][u])
               && (u_sums_design.g_one_lane.acc_q[1][u] == u_sums_mutant.g_one_lane.acc_q[1][u]);

    assign mutant_rounding = (u_sums_mutant.g_one_lane.acc_i[0][u] == ROUNDING)
                          && (u_sums_mutant.g_one_lane.acc_q[0][u] == ROUNDING)
                          && (u_sums_mutant.g_one_lane.acc_i[1][u] == ROUNDING)
                          && (u_sums_mutant.g_one_lane.acc_q[1][u] == ROUNDING);

    always_comb begin
      assert (same || (fresh_design && fresh_mutant) || (fresh_design && !fresh_mutant && mutant_rounding));
      assert (u_sums_design.g_one_lane.held_i[0][u] == u_sums_mutant.g_one_lane.held_i[0][u]);
      assert (u_sums_design.g_one_lane.held_q[0][u] == u_sums_mutant.g_one_lane.held_q[0][u]);
      assert (u_sums_design.g_one_lane.held_i[1][u] == u_sums_mutant.g_one_lane.held_i[1][u]);
      assert (u_sums_design.g_one_lane.held_q[1][u] == u_sums_mutant.g_one_lane.held_q[1][u]);
    end
  end

endmodule
