// Regenerates every user's received chips and subtracts them from the residual window.
module regenerator #(
  parameter int NUM_FINGERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sequencer
  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  seq_period,
  input  logic [15:0]  ref_hist,

  // User sets
  input  logic [255:0] user_cur,
  input  logic [255:0] user_prev,
  input  logic [63:0]  user_switch,

  // Finger bus
  input  logic         bus_valid,
  input  logic [4:0]   bus_finger,
  input  logic [42:0]  bus_cur,
  input  logic [42:0]  bus_prev,
  input  logic [15:0]  bus_start,
  input  logic [15:0]  bus_prev_start,

  // Decision queues
  output logic [27:0]  regen_dec_didx,
  output logic [7:0]   regen_dec_cidx,
  input  logic [3:0]   regen_dec_d,
  input  logic [3:0]   regen_dec_c,

  // Scrambling window
  output logic         hist_code_req,
  output logic [15:0]  hist_code_chip,
  input  logic [15:0]  code_rdata,

  // Residual window
  output logic         regen_rd_req,
  output logic [15:0]  regen_rd_chip,
  output logic         regen_wr_req,
  output logic [15:0]  regen_wr_chip,
  output logic [31:0]  regen_wr_data0,
  output logic [31:0]  regen_wr_data1,
  input  logic [31:0]  res_rdata0,
  input  logic [31:0]  res_rdata1
);

  localparam logic [5:0]  LAST_PHASE     = 6'd35;
  localparam logic [5:0]  CODE_PHASE     = 6'd30;
  localparam logic [15:0] X_AGE          = 16'd352;
  localparam logic [15:0] HIST_AGE       = 16'd347;
  localparam logic [15:0] FRAME_LAST     = 16'd38399;

  // One multiplier lane takes both samples of every finger while the last of
  // them, in lane slot 2F - 1, is weighted by phase 27 and summed before the
  // read-modify-write takes users 0 and 1 in phase 28.
  localparam int          LANES          = (2 * NUM_FINGERS + 3 <= 27) ? 1 : 2;

  logic [15:0]   x_chip;
  logic [15:0]   hist_ref;
  logic          code_load;

  logic [1151:0] history;
  logic [127:0]  weights;

  logic [1:0]    sel_valid;
  logic [1:0]    sel_user;
  logic [5:0]    sel_offset;
  logic          sel_odd_delay;
  logic [31:0]   sel_e0;
  logic [31:0]   sel_e1;

  logic [LANES-1:0]     rec_valid;
  logic                 rec_sample;
  logic [1:0]           rec_user;
  logic [5:0]           rec_offset;
  logic                 rec_odd_delay;
  logic [16*LANES-1:0]  rec_e0;
  logic [16*LANES-1:0]  rec_e1;

  logic [LANES-1:0]     shp_valid;
  logic                 shp_sample;
  logic [1:0]           shp_user;
  logic [16*LANES-1:0]  shp_e0;
  logic [16*LANES-1:0]  shp_e1;
  logic [14*LANES-1:0]  shp_u_i;
  logic [14*LANES-1:0]  shp_u_q;

  logic [LANES-1:0]     mul_valid;
  logic [2*LANES-1:0]   mul_user;
  logic [LANES-1:0]     mul_sample;
  logic [84*LANES-1:0]  mul_products;

  logic [159:0]         sub_values;
  logic                 pair_sel;

  // CHIP OF THE READ-MODIFY-WRITE
  // x = P - 352 is set up in the last phase of period P - 1, because the
  // finger bus starts in phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_chip <= 16'd0 - X_AGE;
    end else if (!seq_run) begin
      x_chip <= 16'd0 - X_AGE;
    end else if (seq_phase == LAST_PHASE) begin
      x_chip <= seq_period + 16'd1 - X_AGE;
    end
  end

  // HISTORY INPUT
  // The history entry read in period P is chip P - 347, so that chip x + 4
  // of period P + 1 is in before its fingers start. Chips before chip 0 fall
  // under the zero set left by reset, so they enter as invalid.
  assign code_load = seq_run && (seq_phase == CODE_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_code_req  <= 1'b0;
      hist_code_chip <= '0;
      hist_ref       <= '0;
    end else begin
      hist_code_req <= code_load;
      if (code_load) begin
        hist_code_chip <= seq_period - HIST_AGE;
        hist_ref       <= (ref_hist == FRAME_LAST) ? 16'd0 : ref_hist + 16'd1;
      end
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_user
    regen_history #(
      .USER (u)
    ) u_history (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .seq_run     (seq_run),
      .seq_phase   (seq_phase),
      .hist_chip   (hist_code_chip),
      .hist_ref    (hist_ref),
      .set_cur     (user_cur[64 * u +: 64]),
      .set_prev    (user_prev[64 * u +: 64]),
      .switch_chip (user_switch[16 * u +: 16]),
      .dec_d       (regen_dec_d[u]),
      .dec_c       (regen_dec_c[u]),
      .code_rdata  (code_rdata),
      .dec_didx    (regen_dec_didx[7 * u +: 7]),
      .dec_cidx    (regen_dec_cidx[2 * u +: 2]),
      .history     (history[288 * u +: 288]),
      .weights     (weights[32 * u +: 32])
    );
  end

  // VERSION CHOICE
  // One finger per cycle. Both samples of chip x share the window of taps.
  regen_select u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_chip         (x_chip),
    .bus_valid      (bus_valid),
    .bus_cur        (bus_cur),
    .bus_prev       (bus_prev),
    .bus_start      (bus_start),
    .bus_prev_start (bus_prev_start),
    .sel_valid      (sel_valid),
    .sel_user       (sel_user),
    .sel_offset     (sel_offset),
    .sel_odd_delay  (sel_odd_delay),
    .sel_e0         (sel_e0),
    .sel_e1         (sel_e1)
  );

  // MULTIPLIER LANES
  // A chosen sample reaches the shaper in phase f + 1 and its lane's product
  // register in f + 4. With one lane, the record of sample 1 of finger f
  // follows F cycles later, after the fingers have passed.
  if (LANES == 1) begin : g_one_lane
    localparam int LATE_W = 42;

    logic [LATE_W-1:0] late [NUM_FINGERS];
    logic              late_valid;
    logic [1:0]        late_user;
    logic [5:0]        late_offset;
    logic              late_odd_delay;
    logic [15:0]       late_e0;
    logic [15:0]       late_e1;
    logic              early;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < NUM_FINGERS; k++) begin
          late[k] <= '0;
        end
      end else begin
        late[0] <= {sel_valid[1], sel_user, sel_offset, sel_odd_delay, sel_e0[31:16], sel_e1[31:16]};
        for (int k = 1; k < NUM_FINGERS; k++) begin
          late[k] <= late[k - 1];
        end
      end
    end

    assign {late_valid, late_user, late_offset, late_odd_delay, late_e0, late_e1} = late[NUM_FINGERS - 1];

    // The two streams never meet, and a record without a finger is all zero
    assign rec_valid     = late_valid || sel_valid[0];
    assign rec_sample    = late_valid;
    assign rec_user      = late_user | sel_user;
    assign rec_offset    = late_offset | sel_offset;
    assign rec_odd_delay = late_odd_delay | sel_odd_delay;
    assign rec_e0        = late_e0 | sel_e0[15:0];
    assign rec_e1        = late_e1 | sel_e1[15:0];

    assign early = (|sel_valid) || (sel_user != 2'd0) || (sel_offset != 6'd0) || sel_odd_delay;

    // Only a known fault fails, so nothing is reported before reset acts
    always_ff @(posedge clk) begin
      assert (((late[NUM_FINGERS - 1] != '0) && early) !== 1'b1)
        else $error("regenerator record of sample 1 meets a finger in the single lane");
    end
  end else begin : g_two_lanes
    assign rec_valid     = sel_valid;
    assign rec_sample    = 1'b0;
    assign rec_user      = sel_user;
    assign rec_offset    = sel_offset;
    assign rec_odd_delay = sel_odd_delay;
    assign rec_e0        = sel_e0;
    assign rec_e1        = sel_e1;
  end

  // SHAPING
  regen_shaper #(
    .LANES (LANES)
  ) u_shaper (
    .clk           (clk),
    .rst_n         (rst_n),
    .sel_valid     (rec_valid),
    .sel_sample    (rec_sample),
    .sel_user      (rec_user),
    .sel_offset    (rec_offset),
    .sel_odd_delay (rec_odd_delay),
    .sel_e0        (rec_e0),
    .sel_e1        (rec_e1),
    .history       (history),
    .weights       (weights),
    .shp_valid     (shp_valid),
    .shp_sample    (shp_sample),
    .shp_user      (shp_user),
    .shp_e0        (shp_e0),
    .shp_e1        (shp_e1),
    .shp_u_i       (shp_u_i),
    .shp_u_q       (shp_u_q)
  );

  // CHANNEL WEIGHTING
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    regen_multiplier u_multiplier (
      .clk          (clk),
      .rst_n        (rst_n),
      .shp_valid    (shp_valid[l]),
      .shp_user     (shp_user),
      .shp_sample   ((LANES == 1) ? shp_sample : 1'(l)),
      .shp_e0       (shp_e0[16 * l +: 16]),
      .shp_e1       (shp_e1[16 * l +: 16]),
      .shp_u_i      (shp_u_i[14 * l +: 14]),
      .shp_u_q      (shp_u_q[14 * l +: 14]),
      .mul_valid    (mul_valid[l]),
      .mul_user     (mul_user[2 * l +: 2]),
      .mul_sample   (mul_sample[l]),
      .mul_products (mul_products[84 * l +: 84])
    );
  end

  // USER SUMS
  regen_sums #(
    .NUM_FINGERS (NUM_FINGERS),
    .LANES       (LANES)
  ) u_sums (
    .clk          (clk),
    .rst_n        (rst_n),
    .seq_run      (seq_run),
    .seq_phase    (seq_phase),
    .mul_valid    (mul_valid),
    .mul_user     (mul_user),
    .mul_sample   (mul_sample),
    .mul_products (mul_products),
    .pair_sel     (pair_sel),
    .sub_values   (sub_values)
  );

  // RESIDUAL READ-MODIFY-WRITE
  regen_rmw u_rmw (
    .clk            (clk),
    .rst_n          (rst_n),
    .seq_run        (seq_run),
    .seq_phase      (seq_phase),
    .seq_period     (seq_period),
    .x_chip         (x_chip),
    .sub_values     (sub_values),
    .pair_sel       (pair_sel),
    .res_rdata0     (res_rdata0),
    .res_rdata1     (res_rdata1),
    .regen_rd_req   (regen_rd_req),
    .regen_rd_chip  (regen_rd_chip),
    .regen_wr_req   (regen_wr_req),
    .regen_wr_chip  (regen_wr_chip),
    .regen_wr_data0 (regen_wr_data0),
    .regen_wr_data1 (regen_wr_data1)
  );

  // FINGER BUS
  // Only a known fault fails, so nothing is reported before reset acts
  always_ff @(posedge clk) begin
    assert ((bus_valid && (32'(bus_finger) >= NUM_FINGERS)) !== 1'b1)
      else $error("regenerator finger bus names a finger beyond NUM_FINGERS");
  end

endmodule
