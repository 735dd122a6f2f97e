// Despreader: finger table, slot sequences and the four lanes of both stages.
module despreader #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                seq_run,
  input  logic [5:0]          seq_phase,
  input  logic [15:0]         seq_period,
  input  logic [15:0]         ref_s1,
  input  logic [15:0]         ref_s2,

  input  logic [255:0]        user_cur,
  input  logic [255:0]        user_prev,
  input  logic [63:0]         user_switch,

  input  logic                fa_valid,
  input  logic [31:0]         fa_data,

  output logic                s1_rd_req,
  output logic [15:0]         s1_rd_chip,
  output logic                s2_rd_req,
  output logic [15:0]         s2_rd_chip,
  output logic                s1_code_req,
  output logic [15:0]         s1_code_chip,
  output logic                s2_code_req,
  output logic [15:0]         s2_code_chip,
  input  logic [31:0]         raw_rdata0,
  input  logic [31:0]         raw_rdata1,
  input  logic [31:0]         res_rdata0,
  input  logic [31:0]         res_rdata1,
  input  logic [15:0]         code_rdata,

  output logic                bus_valid,
  output logic [4:0]          bus_finger,
  output logic [42:0]         bus_cur,
  output logic [42:0]         bus_prev,
  output logic [15:0]         bus_start,
  output logic [15:0]         bus_prev_start,

  input  logic                est_we,
  input  logic [4:0]          est_finger,
  input  logic [31:0]         est_value,

  output logic [3:0]          s1_sym_dpdch,
  output logic [3:0]          s1_sym_dpcch,
  output logic [3:0]          s1_count_dpcch,
  output logic [3:0]          s2_sym_dpdch,
  output logic [3:0]          s2_sym_dpcch,
  output logic [3:0]          s2_count_dpcch,
  output logic [31:0]         s2_weight_d,
  output logic [31:0]         s2_weight_c,
  output logic [19:0]         s2_shift_d,
  output logic [19:0]         s2_shift_c,

  output logic                s1_desc_valid,
  output logic                s1_desc_dpdch,
  output logic [4:0]          s1_desc_finger,
  output logic [1:0]          s1_desc_user,
  output logic                s1_desc_use,
  output logic [31:0]         s1_desc_estimate,
  output logic [4:0]          s1_desc_pilot,
  output logic                s2_desc_valid,
  output logic                s2_desc_dpdch,
  output logic [4:0]          s2_desc_finger,
  output logic [1:0]          s2_desc_user,
  output logic                s2_desc_use,
  output logic [31:0]         s2_desc_estimate,

  output logic                s1_lane0_valid,
  output logic signed [9:0]   s1_lane0_i,
  output logic signed [9:0]   s1_lane0_q,
  output logic                s1_lane1_valid,
  output logic signed [9:0]   s1_lane1_i,
  output logic signed [9:0]   s1_lane1_q,
  output logic                s2_lane0_valid,
  output logic signed [9:0]   s2_lane0_i,
  output logic signed [9:0]   s2_lane0_q,
  output logic                s2_lane1_valid,
  output logic signed [9:0]   s2_lane1_i,
  output logic signed [9:0]   s2_lane1_q
);

  localparam int AGE_S1 = 66;
  localparam int AGE_S2 = 450;

  localparam logic [5:0] S2_CODE_PHASE = 6'd31;   // request out in phase 32
  localparam logic [5:0] S1_CODE_PHASE = 6'd33;   // request out in phase 34
  localparam logic [5:0] S2_CODE_DATA  = 6'd34;
  localparam logic [5:0] S1_CODE_DATA  = 6'd0;

  logic        fetch_valid;
  logic [10:0] fetch_cur;
  logic [10:0] fetch_prev;
  logic [15:0] fetch_start;
  logic [15:0] fetch_prev_start;
  logic        fetch_check;
  logic        hold_valid;

  // STAGE TIMING
  logic [15:0] s1_chip_next;
  logic [3:0]  s1_boundary_next;
  logic [15:0] s1_chip;
  logic [3:0]  s1_enable;
  logic [11:0] s1_sf_log;
  logic [3:0]  s1_dpdch_end;
  logic [3:0]  s1_dpdch_start;
  logic [3:0]  s1_enable_last;
  logic [3:0]  s1_pilot_field;
  logic [3:0]  s1_pilot_first;
  logic [3:0]  s1_pilot_last;
  logic [3:0]  s1_pilot_bit;
  logic        s1_dpcch_done;
  logic        s1_dpcch_end;
  logic        s1_ovsf_neg;

  logic [15:0] s2_chip_next;
  logic [15:0] s2_chip;
  logic [3:0]  s2_enable;
  logic [11:0] s2_sf_log;
  logic [3:0]  s2_dpdch_end;
  logic [3:0]  s2_dpdch_start;
  logic [3:0]  s2_enable_last;
  logic        s2_dpcch_done;
  logic        s2_dpcch_end;
  logic        s2_ovsf_neg;

  // Pilots are made by stage one alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  s2_desc_pilot;
  /* verilator lint_on UNUSEDSIGNAL */

  desp_user_info #(
    .AGE_S1 (AGE_S1),
    .AGE_S2 (AGE_S2)
  ) u_info (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_run          (seq_run),
    .seq_phase        (seq_phase),
    .seq_period       (seq_period),
    .ref_s1           (ref_s1),
    .ref_s2           (ref_s2),
    .user_cur         (user_cur),
    .user_prev        (user_prev),
    .user_switch      (user_switch),
    .s1_chip_next     (s1_chip_next),
    .s1_boundary_next (s1_boundary_next),
    .s1_chip          (s1_chip),
    .s1_enable        (s1_enable),
    .s1_sf_log        (s1_sf_log),
    .s1_dpdch_end     (s1_dpdch_end),
    .s1_dpdch_start   (s1_dpdch_start),
    .s1_enable_last   (s1_enable_last),
    .s1_pilot_field   (s1_pilot_field),
    .s1_pilot_first   (s1_pilot_first),
    .s1_pilot_last    (s1_pilot_last),
    .s1_pilot_bit     (s1_pilot_bit),
    .s1_dpcch_done    (s1_dpcch_done),
    .s1_dpcch_end     (s1_dpcch_end),
    .s1_ovsf_neg      (s1_ovsf_neg),
    .s2_chip_next     (s2_chip_next),
    .s2_chip          (s2_chip),
    .s2_enable        (s2_enable),
    .s2_sf_log        (s2_sf_log),
    .s2_dpdch_end     (s2_dpdch_end),
    .s2_dpdch_start   (s2_dpdch_start),
    .s2_weight_d      (s2_weight_d),
    .s2_shift_d       (s2_shift_d),
    .s2_enable_last   (s2_enable_last),
    .s2_weight_c      (s2_weight_c),
    .s2_shift_c       (s2_shift_c),
    .s2_dpcch_done    (s2_dpcch_done),
    .s2_dpcch_end     (s2_dpcch_end),
    .s2_ovsf_neg      (s2_ovsf_neg)
  );

  assign s1_sym_dpdch   = s1_enable & s1_dpdch_end;
  assign s1_sym_dpcch   = s1_enable_last & {4{s1_dpcch_done}};
  assign s1_count_dpcch = s1_enable & {4{s1_dpcch_end}};
  assign s2_sym_dpdch   = s2_enable & s2_dpdch_end;
  assign s2_sym_dpcch   = s2_enable_last & {4{s2_dpcch_done}};
  assign s2_count_dpcch = s2_enable & {4{s2_dpcch_end}};

  // FINGER TABLE
  finger_table #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_fingers (
    .clk            (clk),
    .rst_n          (rst_n),
    .seq_run        (seq_run),
    .seq_phase      (seq_phase),
    .fa_valid       (fa_valid),
    .fa_data        (fa_data),
    .chip_next      (s1_chip_next),
    .boundary_next  (s1_boundary_next),
    .est_we         (est_we),
    .est_finger     (est_finger),
    .est_value      (est_value),
    .fetch_valid      (fetch_valid),
    .fetch_cur        (fetch_cur),
    .fetch_prev       (fetch_prev),
    .fetch_start      (fetch_start),
    .fetch_prev_start (fetch_prev_start),
    .fetch_check      (fetch_check),
    .hold_valid       (hold_valid),
    .bus_valid      (bus_valid),
    .bus_finger     (bus_finger),
    .bus_cur        (bus_cur),
    .bus_prev       (bus_prev),
    .bus_start      (bus_start),
    .bus_prev_start (bus_prev_start)
  );

  // SCRAMBLING WORDS
  // Both stages fetch the word of the next period's chip, stage two in
  // phase 32 and stage one in phase 34.
  logic [15:0] s1_code;
  logic [15:0] s2_code;

  // The next chips hold from phase 1 to the end of the period, so they go
  // out as the request chips without a register of their own.
  assign s1_code_chip = s1_chip_next;
  assign s2_code_chip = s2_chip_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_code_req <= 1'b0;
      s2_code_req <= 1'b0;
    end else begin
      s1_code_req <= seq_run && (seq_phase == S1_CODE_PHASE);
      s2_code_req <= seq_run && (seq_phase == S2_CODE_PHASE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_code <= 16'd0;
      s2_code <= 16'd0;
    end else begin
      if (seq_run && (seq_phase == S1_CODE_DATA)) begin
        s1_code <= code_rdata;
      end
      if (seq_run && (seq_phase == S2_CODE_DATA)) begin
        s2_code <= code_rdata;
      end
    end
  end

  // FINGER SLOTS
  // Both stages handle finger f in the same phases, so one valid and finger
  // pipeline after the bus serves both slot sequences and all four lanes.
  logic       desc_valid_line;
  logic [4:0] desc_finger;
  logic       ctl_valid;
  logic [4:0] ctl_finger;
  logic       acc_valid;
  logic [4:0] acc_finger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid_line <= 1'b0;
      desc_finger     <= 5'd0;
      ctl_valid       <= 1'b0;
      ctl_finger      <= 5'd0;
      acc_valid       <= 1'b0;
      acc_finger      <= 5'd0;
    end else begin
      desc_valid_line <= bus_valid;
      desc_finger     <= bus_finger;
      ctl_valid       <= desc_valid_line;
      ctl_finger      <= desc_finger;
      acc_valid       <= ctl_valid;
      acc_finger      <= ctl_finger;
    end
  end

  assign s1_desc_finger = desc_finger;
  assign s2_desc_finger = desc_finger;

  logic [NUM_FINGERS-1:0] acc_open;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_open
    assign acc_open[f] = acc_valid && (acc_finger == 5'(f));
  end

  // SLOT SEQUENCES
  logic                   s1_ctl_sample;
  logic                   s1_ctl_code_r;
  logic                   s1_ctl_code_i;
  logic                   s1_ctl_dpdch_start;
  logic                   s1_acc_ovsf_neg;
  logic                   s1_acc_dpdch_end;
  logic                   s1_acc_dpcch_done;
  logic [2:0]             s1_sum_shift;
  logic                   s1_sym_valid;

  desp_slot #(
    .STAGE (1)
  ) u_s1_slot (
    .clk              (clk),
    .rst_n            (rst_n),
    .fetch_valid      (fetch_valid),
    .hold_valid       (hold_valid),
    .bus_valid        (bus_valid),
    .acc_valid        (acc_valid),
    .fetch_cur        (fetch_cur),
    .fetch_prev       (fetch_prev),
    .fetch_start      (fetch_start),
    .fetch_prev_start (fetch_prev_start),
    .fetch_check      (fetch_check),
    .bus_cur_estimate  (bus_cur[42:11]),
    .bus_prev_estimate (bus_prev[42:11]),
    .chip            (s1_chip),
    .enable          (s1_enable),
    .sf_log          (s1_sf_log),
    .dpdch_end       (s1_dpdch_end),
    .dpdch_start     (s1_dpdch_start),
    .enable_last     (s1_enable_last),
    .pilot_field     (s1_pilot_field),
    .pilot_first     (s1_pilot_first),
    .pilot_last      (s1_pilot_last),
    .pilot_bit       (s1_pilot_bit),
    .dpcch_done      (s1_dpcch_done),
    .ovsf_neg        (s1_ovsf_neg),
    .code            (s1_code),
    .rd_req          (s1_rd_req),
    .rd_chip         (s1_rd_chip),
    .desc_valid      (s1_desc_valid),
    .desc_dpdch      (s1_desc_dpdch),
    .desc_user       (s1_desc_user),
    .desc_use        (s1_desc_use),
    .desc_estimate   (s1_desc_estimate),
    .desc_pilot      (s1_desc_pilot),
    .ctl_sample      (s1_ctl_sample),
    .ctl_code_r      (s1_ctl_code_r),
    .ctl_code_i      (s1_ctl_code_i),
    .ctl_dpdch_start (s1_ctl_dpdch_start),
    .acc_ovsf_neg    (s1_acc_ovsf_neg),
    .acc_dpdch_end   (s1_acc_dpdch_end),
    .acc_dpcch_done  (s1_acc_dpcch_done),
    .sum_shift       (s1_sum_shift),
    .sym_valid       (s1_sym_valid)
  );

  logic                   s2_ctl_sample;
  logic                   s2_ctl_code_r;
  logic                   s2_ctl_code_i;
  logic                   s2_ctl_dpdch_start;
  logic                   s2_acc_ovsf_neg;
  logic                   s2_acc_dpdch_end;
  logic                   s2_acc_dpcch_done;
  logic [2:0]             s2_sum_shift;
  logic                   s2_sym_valid;

  desp_slot #(
    .STAGE (2)
  ) u_s2_slot (
    .clk              (clk),
    .rst_n            (rst_n),
    .fetch_valid      (fetch_valid),
    .hold_valid       (hold_valid),
    .bus_valid        (bus_valid),
    .acc_valid        (acc_valid),
    .fetch_cur        (fetch_cur),
    .fetch_prev       (fetch_prev),
    .fetch_start      (fetch_start),
    .fetch_prev_start (fetch_prev_start),
    .fetch_check      (fetch_check),
    .bus_cur_estimate  (bus_cur[42:11]),
    .bus_prev_estimate (bus_prev[42:11]),
    .chip            (s2_chip),
    .enable          (s2_enable),
    .sf_log          (s2_sf_log),
    .dpdch_end       (s2_dpdch_end),
    .dpdch_start     (s2_dpdch_start),
    .enable_last     (s2_enable_last),
    .pilot_field     (4'd0),
    .pilot_first     (4'd0),
    .pilot_last      (4'd0),
    .pilot_bit       (4'd0),
    .dpcch_done      (s2_dpcch_done),
    .ovsf_neg        (s2_ovsf_neg),
    .code            (s2_code),
    .rd_req          (s2_rd_req),
    .rd_chip         (s2_rd_chip),
    .desc_valid      (s2_desc_valid),
    .desc_dpdch      (s2_desc_dpdch),
    .desc_user       (s2_desc_user),
    .desc_use        (s2_desc_use),
    .desc_estimate   (s2_desc_estimate),
    .desc_pilot      (s2_desc_pilot),
    .ctl_sample      (s2_ctl_sample),
    .ctl_code_r      (s2_ctl_code_r),
    .ctl_code_i      (s2_ctl_code_i),
    .ctl_dpdch_start (s2_ctl_dpdch_start),
    .acc_ovsf_neg    (s2_acc_ovsf_neg),
    .acc_dpdch_end   (s2_acc_dpdch_end),
    .acc_dpcch_done  (s2_acc_dpcch_done),
    .sum_shift       (s2_sum_shift),
    .sym_valid       (s2_sym_valid)
  );

  // LANES
  // Both antennas' lanes of a stage run on one control and give their
  // symbols together.
  assign s1_lane0_valid = s1_sym_valid;
  assign s1_lane1_valid = s1_sym_valid;
  assign s2_lane0_valid = s2_sym_valid;
  assign s2_lane1_valid = s2_sym_valid;

  desp_lane #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_s1_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_finger      (ctl_finger),
    .ctl_sample      (s1_ctl_sample),
    .ctl_code_r      (s1_ctl_code_r),
    .ctl_code_i      (s1_ctl_code_i),
    .ctl_dpdch_start (s1_ctl_dpdch_start),
    .acc_open        (acc_open),
    .acc_ovsf_neg    (s1_acc_ovsf_neg),
    .acc_dpdch_end   (s1_acc_dpdch_end),
    .acc_dpcch_done  (s1_acc_dpcch_done),
    .sum_shift       (s1_sum_shift),
    .rdata           (raw_rdata0),
    .sym_i           (s1_lane0_i),
    .sym_q           (s1_lane0_q)
  );

  desp_lane #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_s1_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_finger      (ctl_finger),
    .ctl_sample      (s1_ctl_sample),
    .ctl_code_r      (s1_ctl_code_r),
    .ctl_code_i      (s1_ctl_code_i),
    .ctl_dpdch_start (s1_ctl_dpdch_start),
    .acc_open        (acc_open),
    .acc_ovsf_neg    (s1_acc_ovsf_neg),
    .acc_dpdch_end   (s1_acc_dpdch_end),
    .acc_dpcch_done  (s1_acc_dpcch_done),
    .sum_shift       (s1_sum_shift),
    .rdata           (raw_rdata1),
    .sym_i           (s1_lane1_i),
    .sym_q           (s1_lane1_q)
  );

  desp_lane #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_s2_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_finger      (ctl_finger),
    .ctl_sample      (s2_ctl_sample),
    .ctl_code_r      (s2_ctl_code_r),
    .ctl_code_i      (s2_ctl_code_i),
    .ctl_dpdch_start (s2_ctl_dpdch_start),
    .acc_open        (acc_open),
    .acc_ovsf_neg    (s2_acc_ovsf_neg),
    .acc_dpdch_end   (s2_acc_dpdch_end),
    .acc_dpcch_done  (s2_acc_dpcch_done),
    .sum_shift       (s2_sum_shift),
    .rdata           (res_rdata0),
    .sym_i           (s2_lane0_i),
    .sym_q           (s2_lane0_q)
  );

  desp_lane #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_s2_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_finger      (ctl_finger),
    .ctl_sample      (s2_ctl_sample),
    .ctl_code_r      (s2_ctl_code_r),
    .ctl_code_i      (s2_ctl_code_i),
    .ctl_dpdch_start (s2_ctl_dpdch_start),
    .acc_open        (acc_open),
    .acc_ovsf_neg    (s2_acc_ovsf_neg),
    .acc_dpdch_end   (s2_acc_dpdch_end),
    .acc_dpcch_done  (s2_acc_dpcch_done),
    .sum_shift       (s2_sum_shift),
    .rdata           (res_rdata1),
    .sym_i           (s2_lane1_i),
    .sym_q           (s2_lane1_q)
  );

endmodule
