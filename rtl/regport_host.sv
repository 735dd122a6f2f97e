// Register port handshake on the register clock, with pin, hold and flag registers.
module regport_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_ack_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_flag,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_flag,
  input  logic [31:0] read_data
);

  logic        req_pin;
  logic        we_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        idle;
  logic        orphan;
  logic        ack_sync;
  logic        abandoned;

  // PIN REGISTERS
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_pin   <= 1'b0;
      we_pin    <= 1'b0;
      addr_pin  <= 8'd0;
      wdata_pin <= 32'd0;
    end else begin
      req_pin   <= reg_req;
      we_pin    <= reg_we;
      addr_pin  <= reg_addr;
      wdata_pin <= reg_wdata;
    end
  end

  // HOLD REGISTERS
  // No reset, so a reset of either domain alone never changes the address or
  // data of an access that the main clock domain may already be making.
  always_ff @(posedge clk_reg) begin
    if (idle) begin
      hold_we    <= we_pin;
      hold_addr  <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // The acknowledge has its own reset, which either domain's reset pin
  // asserts at once and which is released on clk_reg, later than the main
  // domain. reg_ack is therefore low while either domain is in reset.
  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_ack_n),
    .d     (ack_flag),
    .q     (ack_sync)
  );

  // HANDSHAKE
  // A reset of the main clock domain drops its acknowledge, and the request
  // is then made again. If the master has meanwhile let go of the request,
  // the repeated access completes without a second acknowledge.
  assign abandoned = orphan || !req_pin;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      idle     <= 1'b0;
      req_flag <= 1'b0;
      orphan   <= 1'b0;
    end else if (idle) begin
      if (req_pin) begin
        idle     <= 1'b0;
        req_flag <= 1'b1;
      end
    end else if (req_flag && !reg_ack) begin
      if (ack_sync && abandoned) begin
        req_flag <= 1'b0;
        orphan   <= 1'b0;
      end else if (!ack_sync && !req_pin) begin
        orphan <= 1'b1;
      end
    end else if (req_flag) begin
      if (ack_sync && !req_pin) begin
        req_flag <= 1'b0;
      end
    end else if (!ack_sync) begin
      idle <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_ack_n) begin
    if (!rst_ack_n) begin
      reg_ack <= 1'b0;
    end else if (idle) begin
      reg_ack <= 1'b0;
    end else if (req_flag && !reg_ack) begin
      reg_ack <= ack_sync && !abandoned;
    end else if (!ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // READ DATA
  always_ff @(posedge clk_reg) begin
    if (req_flag && !reg_ack && ack_sync && !abandoned && !hold_we) begin
      reg_rdata <= read_data;
    end
  end

endmodule
