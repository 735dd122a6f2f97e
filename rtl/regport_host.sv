// Register port handshake on the register clock, with pin, hold and flag registers.
module regport_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_ack_n,
  input  logic        rst_main_n,               // the main clock domain's reset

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

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    HELD,
    DONE,
    CUT,                                          // cut by rst_n, settled when the port is up
    SEEN                                          // acknowledge seen before rst_n, wait for release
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
  logic        main_released;
  logic        armed;
  logic        armed_next;
  logic [2:0]  held_age;
  logic        ack_seen;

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

  // The main clock domain's own reset, so that a request waiting out one
  // reset sees the next. It is low for more than a clk_reg cycle at every
  // reset of the minimum length.
  sync_2ff u_main_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (rst_main_n),
    .q     (main_released)
  );

  // ACKNOWLEDGE AGE
  // Edges since reg_ack rose, up to four. The port sees rst_n two edges after
  // the first edge that follows the fall, so at that point an age of four
  // means that reg_ack was high at an edge before the fall, and the master
  // has seen it.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      held_age <= 3'd0;
    end else if (state_next != HELD || cut_next) begin
      held_age <= 3'd0;
    end else if (!held_age[2]) begin
      held_age <= held_age + 3'd1;
    end
  end

  assign ack_seen = held_age[2];

  // HANDSHAKE
  // While the main clock domain is in reset, or its acknowledge has not yet
  // fallen after one, the request to it stays low. An access under way when
  // the cut begins is cut, unless the master has seen its acknowledge. A
  // request raised during the cut waits, and is cut as well if that domain is
  // reset again after it has been seen out of reset. When the port is up, a
  // cut write still held is acknowledged without being made, and a cut read
  // is presented again.
  always_comb begin
    state_next = state;
    cut_next   = cut;
    req_next   = req_flag;
    armed_next = 1'b0;
    if (!main_up || (cut && ack_sync)) begin
      cut_next = 1'b1;
      req_next = 1'b0;
      case (state)
        IDLE: begin
          if (req_pin && armed && !main_released) begin
            state_next = CUT;
          end else if (req_pin) begin
            armed_next = armed || main_released;
          end
        end
        DONE: state_next = IDLE;
        default: begin
          if (!req_pin) begin
            state_next = IDLE;
          end else if (state == HELD) begin
            state_next = ack_seen ? SEEN : CUT;
          end else if (state == WAIT) begin
            state_next = CUT;
          end
        end
      endcase
    end else begin
      cut_next = 1'b0;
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
        DONE: begin
          if (!ack_sync) begin
            state_next = IDLE;
          end
        end
        CUT: begin
          if (!req_pin) begin
            state_next = IDLE;
          end else if (hold_we) begin
            state_next = HELD;
          end else begin
            state_next = WAIT;
            req_next   = 1'b1;
          end
        end
        default: begin
          if (!req_pin) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      state <= DONE;
      cut   <= 1'b0;
      armed <= 1'b0;
    end else begin
      state <= state_next;
      cut   <= cut_next;
      armed <= armed_next;
    end
  end

  // REQUEST
  // The request takes the clear of either reset, so it is low from the
  // moment rst_n falls. Otherwise a request taken in the two edges before the
  // port sees the reset could reach the main clock domain after its reset.
  always_ff @(posedge clk_reg or negedge rst_ack_n) begin
    if (!rst_ack_n) begin
      req_flag <= 1'b0;
    end else begin
      req_flag <= req_next;
    end
  end

  // ACKNOWLEDGE
  // reg_ack takes the clear of either reset, so it is low while either domain
  // is in reset. A cut write still held is acknowledged as it leaves the cut.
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
