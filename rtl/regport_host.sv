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

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HELD,
    DONE
  } state_t;

  logic        req_pin;
  logic        we_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;
  state_t      state;
  state_t      state_next;
  logic        cut;
  logic        cut_next;
  logic        req_next;
  logic        ack_next;
  logic        ack_sync;
  logic        main_up;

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
    if (state == IDLE) begin
      hold_we    <= we_pin;
      hold_addr  <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // SYNCHRONIZERS
  // rst_ack_n falls at once with either reset and rises on clk_reg. It is
  // synchronized again, so that a reset of the main clock domain reaches the
  // handshake as an ordinary input and not through an asynchronous clear.
  sync_2ff u_main_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (rst_ack_n),
    .q     (main_up)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_flag),
    .q     (ack_sync)
  );

  // HANDSHAKE
  // An access under way when the main clock domain is reset is cut. The
  // request stays low until that domain is up again and its old acknowledge
  // has fallen, so the domain sees it low after the reset. A cut write is then
  // acknowledged without being made, a cut read is presented again, and one
  // the master has let go of is dropped. A new request waits meanwhile.
  always_comb begin
    state_next = state;
    cut_next   = cut;
    req_next   = req_flag;
    if (!main_up || (cut && ack_sync)) begin
      cut_next = 1'b1;
      req_next = 1'b0;
      if (state == HELD && !req_pin) begin
        state_next = DONE;
      end
    end else if (cut) begin
      cut_next = 1'b0;
      case (state)
        IDLE: begin
          if (req_pin) begin
            state_next = WAIT;
            req_next   = 1'b1;
          end
        end
        WAIT, HELD: begin
          if (!req_pin) begin
            state_next = DONE;
          end else if (hold_we) begin
            state_next = HELD;
          end else begin
            state_next = WAIT;
            req_next   = 1'b1;
          end
        end
        default: state_next = IDLE;
      endcase
    end else begin
      case (state)
        IDLE: begin
          if (req_pin) begin
            state_next = WAIT;
            req_next   = 1'b1;
          end
        end
        WAIT: begin
          if (ack_sync && req_pin) begin
            state_next = HELD;
          end else if (ack_sync) begin
            state_next = DONE;
            req_next   = 1'b0;
          end
        end
        HELD: begin
          if (!req_pin) begin
            state_next = DONE;
            req_next   = 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      state    <= DONE;
      cut      <= 1'b0;
      req_flag <= 1'b0;
    end else begin
      state    <= state_next;
      cut      <= cut_next;
      req_flag <= req_next;
    end
  end

  // ACKNOWLEDGE
  // Only reg_ack takes the clear of either reset, so it is low while either
  // domain is in reset. After a cut it rises again only for a write that the
  // master still holds.
  assign ack_next = !cut_next && ((state_next == HELD) || (state_next == DONE && reg_ack));

  always_ff @(posedge clk_reg or negedge rst_ack_n) begin
    if (!rst_ack_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next;
    end
  end

  // READ DATA
  always_ff @(posedge clk_reg) begin
    if (state == WAIT && state_next == HELD && !hold_we) begin
      reg_rdata <= read_data;
    end
  end

endmodule
