// Register port across the register clock and the main clock, with the user parameter sets.
module register_port #(
  parameter int NUM_FINGERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         rst_ack_n,       // either reset, released on clk_reg

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  seq_period,
  input  logic [15:0]  ref_gen,
  input  logic         wb_overflow_pulse,
  input  logic         sym_drop_pulse,

  output logic [255:0] user_cur,
  output logic [255:0] user_prev,
  output logic [63:0]  user_switch,
  output logic [3:0]   user_gen,
  output logic [31:0]  nco_freq,
  output logic [4:0]   ext_shift
);

  logic         req_flag;
  logic         ack_flag;
  logic         hold_we;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic [31:0]  read_data;
  logic         decide;
  logic [255:0] user_staged;
  logic [3:0]   user_pending;
  logic [3:0]   write_code;
  logic [3:0]   write_config;
  logic [3:0]   write_weight;
  logic [3:0]   write_shift;
  logic [3:0]   write_commit;

  // REGISTER CLOCK SIDE
  regport_host u_host (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .rst_ack_n      (rst_ack_n),
    .rst_main_n     (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_flag       (req_flag),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_flag       (ack_flag),
    .read_data      (read_data)
  );

  // MAIN CLOCK SIDE
  assign decide = seq_run && (seq_phase == 6'd0);

  regport_access #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_access (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_flag          (req_flag),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .ack_flag          (ack_flag),
    .read_data         (read_data),
    .hold_off          (decide),
    .wb_overflow_pulse (wb_overflow_pulse),
    .sym_drop_pulse    (sym_drop_pulse),
    .user_staged       (user_staged),
    .user_pending      (user_pending),
    .write_code        (write_code),
    .write_config      (write_config),
    .write_weight      (write_weight),
    .write_shift       (write_shift),
    .write_commit      (write_commit),
    .nco_freq          (nco_freq),
    .ext_shift         (ext_shift)
  );

  // USER SETS
  for (genvar u = 0; u < 4; u++) begin : g_user
    regport_user u_user (
      .clk          (clk),
      .rst_n        (rst_n),
      .write_code   (write_code[u]),
      .write_config (write_config[u]),
      .write_weight (write_weight[u]),
      .write_shift  (write_shift[u]),
      .write_commit (write_commit[u]),
      .wdata        (hold_wdata[23:0]),
      .decide       (decide),
      .seq_period   (seq_period),
      .ref_gen      (ref_gen),
      .set_staged   (user_staged[64*u +: 64]),
      .pending      (user_pending[u]),
      .set_cur      (user_cur[64*u +: 64]),
      .set_prev     (user_prev[64*u +: 64]),
      .switch_chip  (user_switch[16*u +: 16]),
      .generation   (user_gen[u])
    );
  end

endmodule
