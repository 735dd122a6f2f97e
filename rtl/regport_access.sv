// Register accesses in the main clock domain: request synchronizer, decode, global registers and status.
module regport_access #(
  parameter int NUM_FINGERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_flag,
  input  logic         hold_we,
  input  logic [7:0]   hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         ack_flag,
  output logic [31:0]  read_data,

  input  logic         hold_off,
  input  logic         wb_overflow_pulse,
  input  logic         sym_drop_pulse,

  input  logic [255:0] user_staged,
  input  logic [3:0]   user_pending,
  output logic [3:0]   write_code,
  output logic [3:0]   write_config,
  output logic [3:0]   write_weight,
  output logic [3:0]   write_shift,
  output logic [3:0]   write_commit,

  output logic [31:0]  nco_freq,
  output logic [4:0]   ext_shift
);

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_NCO_FREQ   = 8'h01;
  localparam logic [7:0]  ADDR_EXT_CTRL   = 8'h02;
  localparam logic [7:0]  ADDR_STATUS     = 8'h03;
  localparam logic [7:0]  ADDR_DROP_COUNT = 8'h04;
  localparam logic [2:0]  USER_CODE       = 3'd0;
  localparam logic [2:0]  USER_CONFIG     = 3'd1;
  localparam logic [2:0]  USER_WEIGHT     = 3'd2;
  localparam logic [2:0]  USER_SHIFT      = 3'd3;
  localparam logic [2:0]  USER_COMMIT     = 3'd4;
  localparam logic [31:0] ID_VALUE        = {16'h4A50, 8'h01, 8'(NUM_FINGERS)};

  logic        req_sync;
  logic [1:0]  settle;
  logic        stale;
  logic        access;
  logic        write;
  logic        user_space;
  logic [1:0]  user_index;
  logic [2:0]  user_reg;
  logic [3:0]  user_hit;
  logic        busy_hit;
  logic        wb_overflow;
  logic        sym_drop;
  logic        stage_busy;
  logic [15:0] drop_count;
  logic        clear_drop;
  logic [61:0] staged;
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_flag),
    .q     (req_sync)
  );

  // STALE REQUEST
  // A request raised before or during a reset of this domain is never made
  // after it. The request must first be seen low, once the synchronizer has
  // been clocked twice since the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      stale  <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_sync) begin
        stale <= 1'b0;
      end
    end
  end

  // ACCESS
  // Accesses wait out phase 0, in which the user set switches are decided.
  assign access = req_sync && !ack_flag && !hold_off && !stale;
  assign write  = access && hold_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_flag <= 1'b0;
    end else if (!req_sync) begin
      ack_flag <= 1'b0;
    end else if (access) begin
      ack_flag <= 1'b1;
    end
  end

  // USER DECODE
  // Users sit at 0x10 + 8u, so address bits 5:3 hold 2 + u.
  assign user_space = (hold_addr[7:6] == 2'b00) && (hold_addr[5:4] != 2'b00) && (hold_addr[5:3] <= 3'b101);
  assign user_index = hold_addr[4:3] - 2'd2;
  assign user_reg   = hold_addr[2:0];

  always_comb begin
    user_hit = 4'd0;
    if (user_space && (user_reg <= USER_COMMIT)) begin
      user_hit[user_index] = 1'b1;
    end
  end

  assign busy_hit = write && ((user_hit & user_pending) != 4'd0);

  assign write_code   = (write && (user_reg == USER_CODE))   ? user_hit : 4'd0;
  assign write_config = (write && (user_reg == USER_CONFIG)) ? user_hit : 4'd0;
  assign write_weight = (write && (user_reg == USER_WEIGHT)) ? user_hit : 4'd0;
  assign write_shift  = (write && (user_reg == USER_SHIFT))  ? user_hit : 4'd0;
  assign write_commit = (write && (user_reg == USER_COMMIT)) ? user_hit : 4'd0;

  // CARRIER REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq  <= 32'd0;
      ext_shift <= 5'd16;
    end else if (write) begin
      if (hold_addr == ADDR_NCO_FREQ) begin
        nco_freq <= hold_wdata;
      end
      if (hold_addr == ADDR_EXT_CTRL) begin
        ext_shift <= hold_wdata[4:0];
      end
    end
  end

  // STATUS AND DROP COUNT
  // An event in the cycle of its clearing write is kept, so none is lost.
  assign clear_drop = write && (hold_addr == ADDR_STATUS) && hold_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_overflow <= 1'b0;
      sym_drop    <= 1'b0;
      stage_busy  <= 1'b0;
    end else begin
      if (wb_overflow_pulse) begin
        wb_overflow <= 1'b1;
      end else if (write && (hold_addr == ADDR_STATUS) && hold_wdata[0]) begin
        wb_overflow <= 1'b0;
      end
      if (sym_drop_pulse) begin
        sym_drop <= 1'b1;
      end else if (clear_drop) begin
        sym_drop <= 1'b0;
      end
      if (busy_hit) begin
        stage_busy <= 1'b1;
      end else if (write && (hold_addr == ADDR_STATUS) && hold_wdata[2]) begin
        stage_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (clear_drop) begin
      drop_count <= {15'd0, sym_drop_pulse};
    end else if (sym_drop_pulse && (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // READ MUX
  assign staged = user_staged[64*user_index +: 62];

  always_comb begin
    read_value = 32'd0;
    if (user_space) begin
      case (user_reg)
        USER_CODE:   read_value = {8'd0, staged[35:12]};
        USER_CONFIG: read_value = {16'd0, staged[11:4], 4'd0, staged[3:0]};
        USER_WEIGHT: read_value = {16'd0, staged[51:44], staged[43:36]};
        USER_SHIFT:  read_value = {19'd0, staged[61:57], 3'd0, staged[56:52]};
        USER_COMMIT: read_value = {31'd0, user_pending[user_index]};
        default:     read_value = 32'd0;
      endcase
    end else begin
      case (hold_addr)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_NCO_FREQ:   read_value = nco_freq;
        ADDR_EXT_CTRL:   read_value = {27'd0, ext_shift};
        ADDR_STATUS:     read_value = {29'd0, stage_busy, sym_drop, wb_overflow};
        ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
        default:         read_value = 32'd0;
      endcase
    end
  end

  // Read data has no reset. It changes only in the access cycle, two
  // register-clock edges before the acknowledge lets that side sample it.
  always_ff @(posedge clk) begin
    if (access && !hold_we) begin
      read_data <= read_value;
    end
  end

endmodule
