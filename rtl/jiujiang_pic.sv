// Two-antenna WCDMA uplink rake receiver with one stage of parallel interference cancellation.
module jiujiang_pic #(
  parameter int NUM_FINGERS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        wb_valid,
  input  logic [15:0] wb_ant0_i,
  input  logic [15:0] wb_ant0_q,
  input  logic [15:0] wb_ant1_i,
  input  logic [15:0] wb_ant1_q,

  output logic        srch_res_valid,
  output logic        srch_res_ant,
  output logic        srch_res_sof,
  output logic [31:0] srch_res_data,
  input  logic        srch_fa_valid,
  input  logic [31:0] srch_fa_data,

  output logic        sym_valid,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic [1:0]  sym_user,
  output logic        sym_chan,
  input  logic        sym_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan inputs stay open until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic rst_reg_sync_n;
  logic rst_ack_sync_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  reset_sync u_rst_reg_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (rst_reg_sync_n)
  );

  // reg_ack is low while either domain is in reset. Both pins meet ahead of
  // one synchronizer, which clears reg_ack at once and releases it on the
  // register clock. The register port's handshake reads it only through a
  // further synchronizer.
  reset_sync u_rst_ack_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_n && rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ack_sync_n)
  );

  assign scan_out = 9'd0;

  // SEQUENCER
  logic        seq_start;
  logic        seq_run;
  logic [5:0]  seq_phase;
  logic [15:0] seq_period;
  logic [15:0] ref_gen;
  logic [15:0] ref_s1;
  logic [15:0] ref_hist;
  logic [15:0] ref_s2;
  logic [15:0] ref_srch;

  sequencer u_seq (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .seq_start  (seq_start),
    .seq_run    (seq_run),
    .seq_phase  (seq_phase),
    .seq_period (seq_period),
    .ref_gen    (ref_gen),
    .ref_s1     (ref_s1),
    .ref_hist   (ref_hist),
    .ref_s2     (ref_s2),
    .ref_srch   (ref_srch)
  );

  // REGISTER PORT
  logic [255:0] user_cur;
  logic [255:0] user_prev;
  logic [63:0]  user_switch;
  logic [31:0]  nco_freq;
  logic [4:0]   ext_shift;
  logic         wb_overflow_pulse;
  logic         sym_drop_pulse;
  // No unit reads the switch toggles
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   user_gen;
  /* verilator lint_on UNUSEDSIGNAL */

  register_port #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_regport (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_sync_n),
    .rst_ack_n         (rst_ack_sync_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .seq_run           (seq_run),
    .seq_phase         (seq_phase),
    .seq_period        (seq_period),
    .ref_gen           (ref_gen),
    .wb_overflow_pulse (wb_overflow_pulse),
    .sym_drop_pulse    (sym_drop_pulse),
    .user_cur          (user_cur),
    .user_prev         (user_prev),
    .user_switch       (user_switch),
    .user_gen          (user_gen),
    .nco_freq          (nco_freq),
    .ext_shift         (ext_shift)
  );

  // CARRIER EXTRACTOR
  logic        chip_valid;
  logic [31:0] chip_word0;
  logic [31:0] chip_word1;

  carrier_extractor u_carrier (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .wb_valid   (wb_valid),
    .wb_ant0_i  (wb_ant0_i),
    .wb_ant0_q  (wb_ant0_q),
    .wb_ant1_i  (wb_ant1_i),
    .wb_ant1_q  (wb_ant1_q),
    .nco_freq   (nco_freq),
    .ext_shift  (ext_shift),
    .seq_start  (seq_start),
    .chip_valid (chip_valid),
    .chip_word0 (chip_word0),
    .chip_word1 (chip_word1)
  );

  // CHIP BUFFERS
  logic        s1_rd_req;
  logic [15:0] s1_rd_chip;
  logic [31:0] raw_rdata0;
  logic [31:0] raw_rdata1;
  logic        s2_rd_req;
  logic [15:0] s2_rd_chip;
  logic        regen_rd_req;
  logic [15:0] regen_rd_chip;
  logic        regen_wr_req;
  logic [15:0] regen_wr_chip;
  logic [31:0] regen_wr_data0;
  logic [31:0] regen_wr_data1;
  logic [31:0] res_rdata0;
  logic [31:0] res_rdata1;
  logic        s1_code_req;
  logic [15:0] s1_code_chip;
  logic        s2_code_req;
  logic [15:0] s2_code_chip;
  logic        hist_code_req;
  logic [15:0] hist_code_chip;
  logic [15:0] code_rdata;
  logic        srch_word_valid;
  logic        srch_word_ant;
  logic        srch_word_sof;
  logic [31:0] srch_word_data;

  chip_buffers #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_chipbuf (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .chip_valid        (chip_valid),
    .chip_word0        (chip_word0),
    .chip_word1        (chip_word1),
    .wb_overflow_pulse (wb_overflow_pulse),
    .seq_run           (seq_run),
    .seq_phase         (seq_phase),
    .seq_period        (seq_period),
    .ref_gen           (ref_gen),
    .ref_srch          (ref_srch),
    .user_cur          (user_cur),
    .user_prev         (user_prev),
    .user_switch       (user_switch),
    .s1_rd_req         (s1_rd_req),
    .s1_rd_chip        (s1_rd_chip),
    .raw_rdata0        (raw_rdata0),
    .raw_rdata1        (raw_rdata1),
    .s2_rd_req         (s2_rd_req),
    .s2_rd_chip        (s2_rd_chip),
    .regen_rd_req      (regen_rd_req),
    .regen_rd_chip     (regen_rd_chip),
    .regen_wr_req      (regen_wr_req),
    .regen_wr_chip     (regen_wr_chip),
    .regen_wr_data0    (regen_wr_data0),
    .regen_wr_data1    (regen_wr_data1),
    .res_rdata0        (res_rdata0),
    .res_rdata1        (res_rdata1),
    .s1_code_req       (s1_code_req),
    .s1_code_chip      (s1_code_chip),
    .s2_code_req       (s2_code_req),
    .s2_code_chip      (s2_code_chip),
    .hist_code_req     (hist_code_req),
    .hist_code_chip    (hist_code_chip),
    .code_rdata        (code_rdata),
    .srch_word_valid   (srch_word_valid),
    .srch_word_ant     (srch_word_ant),
    .srch_word_sof     (srch_word_sof),
    .srch_word_data    (srch_word_data)
  );

  // SEARCHER PORT
  logic        fa_valid;
  logic [31:0] fa_data;

  searcher_port u_srch (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .srch_fa_valid   (srch_fa_valid),
    .srch_fa_data    (srch_fa_data),
    .fa_valid        (fa_valid),
    .fa_data         (fa_data),
    .srch_word_valid (srch_word_valid),
    .srch_word_ant   (srch_word_ant),
    .srch_word_sof   (srch_word_sof),
    .srch_word_data  (srch_word_data),
    .srch_res_valid  (srch_res_valid),
    .srch_res_ant    (srch_res_ant),
    .srch_res_sof    (srch_res_sof),
    .srch_res_data   (srch_res_data)
  );

  // DESPREADER
  logic                bus_valid;
  logic [4:0]          bus_finger;
  logic [42:0]         bus_cur;
  logic [42:0]         bus_prev;
  logic [15:0]         bus_start;
  logic [15:0]         bus_prev_start;
  logic                est_we;
  logic [4:0]          est_finger;
  logic [31:0]         est_value;
  logic [3:0]          s1_sym_dpdch;
  logic [3:0]          s1_sym_dpcch;
  logic [3:0]          s1_count_dpcch;
  logic [3:0]          s2_sym_dpdch;
  logic [3:0]          s2_sym_dpcch;
  logic [3:0]          s2_count_dpcch;
  logic [31:0]         s2_weight_d;
  logic [31:0]         s2_weight_c;
  logic [19:0]         s2_shift_d;
  logic [19:0]         s2_shift_c;
  logic                s1_desc_valid;
  logic                s1_desc_dpdch;
  logic [4:0]          s1_desc_finger;
  logic [1:0]          s1_desc_user;
  logic                s1_desc_use;
  logic [31:0]         s1_desc_estimate;
  logic [4:0]          s1_desc_pilot;
  logic                s2_desc_valid;
  logic                s2_desc_dpdch;
  logic [4:0]          s2_desc_finger;
  logic [1:0]          s2_desc_user;
  logic                s2_desc_use;
  logic [31:0]         s2_desc_estimate;
  logic                s1_lane0_valid;
  logic signed [9:0]   s1_lane0_i;
  logic signed [9:0]   s1_lane0_q;
  logic                s1_lane1_valid;
  logic signed [9:0]   s1_lane1_i;
  logic signed [9:0]   s1_lane1_q;
  logic                s2_lane0_valid;
  logic signed [9:0]   s2_lane0_i;
  logic signed [9:0]   s2_lane0_q;
  logic                s2_lane1_valid;
  logic signed [9:0]   s2_lane1_i;
  logic signed [9:0]   s2_lane1_q;

  despreader #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_desp (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .seq_run          (seq_run),
    .seq_phase        (seq_phase),
    .seq_period       (seq_period),
    .ref_s1           (ref_s1),
    .ref_s2           (ref_s2),
    .user_cur         (user_cur),
    .user_prev        (user_prev),
    .user_switch      (user_switch),
    .fa_valid         (fa_valid),
    .fa_data          (fa_data),
    .s1_rd_req        (s1_rd_req),
    .s1_rd_chip       (s1_rd_chip),
    .s2_rd_req        (s2_rd_req),
    .s2_rd_chip       (s2_rd_chip),
    .s1_code_req      (s1_code_req),
    .s1_code_chip     (s1_code_chip),
    .s2_code_req      (s2_code_req),
    .s2_code_chip     (s2_code_chip),
    .raw_rdata0       (raw_rdata0),
    .raw_rdata1       (raw_rdata1),
    .res_rdata0       (res_rdata0),
    .res_rdata1       (res_rdata1),
    .code_rdata       (code_rdata),
    .bus_valid        (bus_valid),
    .bus_finger       (bus_finger),
    .bus_cur          (bus_cur),
    .bus_prev         (bus_prev),
    .bus_start        (bus_start),
    .bus_prev_start   (bus_prev_start),
    .est_we           (est_we),
    .est_finger       (est_finger),
    .est_value        (est_value),
    .s1_sym_dpdch     (s1_sym_dpdch),
    .s1_sym_dpcch     (s1_sym_dpcch),
    .s1_count_dpcch   (s1_count_dpcch),
    .s2_sym_dpdch     (s2_sym_dpdch),
    .s2_sym_dpcch     (s2_sym_dpcch),
    .s2_count_dpcch   (s2_count_dpcch),
    .s2_weight_d      (s2_weight_d),
    .s2_weight_c      (s2_weight_c),
    .s2_shift_d       (s2_shift_d),
    .s2_shift_c       (s2_shift_c),
    .s1_desc_valid    (s1_desc_valid),
    .s1_desc_dpdch    (s1_desc_dpdch),
    .s1_desc_finger   (s1_desc_finger),
    .s1_desc_user     (s1_desc_user),
    .s1_desc_use      (s1_desc_use),
    .s1_desc_estimate (s1_desc_estimate),
    .s1_desc_pilot    (s1_desc_pilot),
    .s2_desc_valid    (s2_desc_valid),
    .s2_desc_dpdch    (s2_desc_dpdch),
    .s2_desc_finger   (s2_desc_finger),
    .s2_desc_user     (s2_desc_user),
    .s2_desc_use      (s2_desc_use),
    .s2_desc_estimate (s2_desc_estimate),
    .s1_lane0_valid   (s1_lane0_valid),
    .s1_lane0_i       (s1_lane0_i),
    .s1_lane0_q       (s1_lane0_q),
    .s1_lane1_valid   (s1_lane1_valid),
    .s1_lane1_i       (s1_lane1_i),
    .s1_lane1_q       (s1_lane1_q),
    .s2_lane0_valid   (s2_lane0_valid),
    .s2_lane0_i       (s2_lane0_i),
    .s2_lane0_q       (s2_lane0_q),
    .s2_lane1_valid   (s2_lane1_valid),
    .s2_lane1_i       (s2_lane1_i),
    .s2_lane1_q       (s2_lane1_q)
  );

  // COMBINER
  logic [27:0] regen_dec_didx;
  logic [7:0]  regen_dec_cidx;
  logic [3:0]  regen_dec_d;
  logic [3:0]  regen_dec_c;

  combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_comb (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .seq_run          (seq_run),
    .seq_phase        (seq_phase),
    .s1_sym_dpdch     (s1_sym_dpdch),
    .s1_sym_dpcch     (s1_sym_dpcch),
    .s1_count_dpcch   (s1_count_dpcch),
    .s2_sym_dpdch     (s2_sym_dpdch),
    .s2_sym_dpcch     (s2_sym_dpcch),
    .s2_count_dpcch   (s2_count_dpcch),
    .s2_weight_d      (s2_weight_d),
    .s2_weight_c      (s2_weight_c),
    .s2_shift_d       (s2_shift_d),
    .s2_shift_c       (s2_shift_c),
    .s1_desc_valid    (s1_desc_valid),
    .s1_desc_dpdch    (s1_desc_dpdch),
    .s1_desc_finger   (s1_desc_finger),
    .s1_desc_user     (s1_desc_user),
    .s1_desc_use      (s1_desc_use),
    .s1_desc_estimate (s1_desc_estimate),
    .s1_desc_pilot    (s1_desc_pilot),
    .s2_desc_valid    (s2_desc_valid),
    .s2_desc_dpdch    (s2_desc_dpdch),
    .s2_desc_finger   (s2_desc_finger),
    .s2_desc_user     (s2_desc_user),
    .s2_desc_use      (s2_desc_use),
    .s2_desc_estimate (s2_desc_estimate),
    .s1_lane0_valid   (s1_lane0_valid),
    .s1_lane0_i       (s1_lane0_i),
    .s1_lane0_q       (s1_lane0_q),
    .s1_lane1_valid   (s1_lane1_valid),
    .s1_lane1_i       (s1_lane1_i),
    .s1_lane1_q       (s1_lane1_q),
    .s2_lane0_valid   (s2_lane0_valid),
    .s2_lane0_i       (s2_lane0_i),
    .s2_lane0_q       (s2_lane0_q),
    .s2_lane1_valid   (s2_lane1_valid),
    .s2_lane1_i       (s2_lane1_i),
    .s2_lane1_q       (s2_lane1_q),
    .est_we           (est_we),
    .est_finger       (est_finger),
    .est_value        (est_value),
    .regen_dec_didx   (regen_dec_didx),
    .regen_dec_cidx   (regen_dec_cidx),
    .regen_dec_d      (regen_dec_d),
    .regen_dec_c      (regen_dec_c),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_user         (sym_user),
    .sym_chan         (sym_chan),
    .sym_ready        (sym_ready),
    .sym_drop_pulse   (sym_drop_pulse)
  );

  // REGENERATOR
  regenerator #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_regen (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .seq_run        (seq_run),
    .seq_phase      (seq_phase),
    .seq_period     (seq_period),
    .ref_hist       (ref_hist),
    .user_cur       (user_cur),
    .user_prev      (user_prev),
    .user_switch    (user_switch),
    .bus_valid      (bus_valid),
    .bus_finger     (bus_finger),
    .bus_cur        (bus_cur),
    .bus_prev       (bus_prev),
    .bus_start      (bus_start),
    .bus_prev_start (bus_prev_start),
    .regen_dec_didx (regen_dec_didx),
    .regen_dec_cidx (regen_dec_cidx),
    .regen_dec_d    (regen_dec_d),
    .regen_dec_c    (regen_dec_c),
    .hist_code_req  (hist_code_req),
    .hist_code_chip (hist_code_chip),
    .code_rdata     (code_rdata),
    .regen_rd_req   (regen_rd_req),
    .regen_rd_chip  (regen_rd_chip),
    .regen_wr_req   (regen_wr_req),
    .regen_wr_chip  (regen_wr_chip),
    .regen_wr_data0 (regen_wr_data0),
    .regen_wr_data1 (regen_wr_data1),
    .res_rdata0     (res_rdata0),
    .res_rdata1     (res_rdata1)
  );

endmodule
