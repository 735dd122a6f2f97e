// Staged, present and previous parameter sets of one user, with commit, switch and settle.
module regport_user (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_code,
  input  logic        write_config,
  input  logic        write_weight,
  input  logic        write_shift,
  input  logic        write_commit,
  input  logic [23:0] wdata,

  input  logic        decide,
  input  logic [15:0] seq_period,
  input  logic [15:0] ref_gen,

  output logic [63:0] set_staged,
  output logic        pending,
  output logic [63:0] set_cur,
  output logic [63:0] set_prev,
  output logic [15:0] switch_chip,
  output logic        generation
);

  localparam logic [15:0] GEN_AGE      = 16'd8;
  localparam logic [15:0] SETTLE_LEAD  = 16'd1023;
  localparam logic [7:0]  FRAME_BLOCKS = 8'd150;
  localparam logic [15:0] FRAME_LAST   = 16'd38399;

  logic [23:0] code;
  logic        enable;
  logic [2:0]  sf_log;
  logic [7:0]  frame_offset;
  logic [7:0]  weight_d;
  logic [7:0]  weight_c;
  logic [4:0]  shift_d;
  logic [4:0]  shift_c;
  logic        settled;
  logic [15:0] settle_period;
  logic [7:0]  boundary_block;
  logic [15:0] boundary_before;
  logic        frame_boundary;
  logic        settle_now;
  logic        take;

  // STAGED SET
  // Writes are dropped while a commit is pending, so the set that is taken
  // is exactly the committed one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code         <= 24'd0;
      enable       <= 1'b0;
      sf_log       <= 3'd0;
      frame_offset <= 8'd0;
      weight_d     <= 8'd0;
      weight_c     <= 8'd0;
      shift_d      <= 5'd0;
      shift_c      <= 5'd0;
    end else if (!pending) begin
      if (write_code) begin
        code <= wdata[23:0];
      end
      if (write_config) begin
        enable       <= wdata[0];
        sf_log       <= wdata[3:1];
        frame_offset <= wdata[15:8];
      end
      if (write_weight) begin
        weight_d <= wdata[7:0];
        weight_c <= wdata[15:8];
      end
      if (write_shift) begin
        shift_d <= wdata[4:0];
        shift_c <= wdata[12:8];
      end
    end
  end

  assign set_staged = {2'b00, shift_c, shift_d, weight_c, weight_d, code, frame_offset, sf_log, enable};

  // SWITCH DECISION
  // The generator chip is P - 8. It is a frame boundary of the staged set when
  // its reference count is 256 times the frame offset, taken modulo 150 blocks.
  // Both tests are made on the period before and registered, because the
  // sequencer's counters move only at the start of phase 0. The last cycle of
  // the period before leaves its result for the decision. The settle period
  // is stored with the switch, as the period before n_g = switch + 1024.
  assign boundary_block  = (frame_offset >= FRAME_BLOCKS) ? frame_offset - FRAME_BLOCKS : frame_offset;
  assign boundary_before = (boundary_block == 8'd0) ? FRAME_LAST : {boundary_block, 8'd0} - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_boundary <= 1'b0;
      settle_now     <= 1'b0;
    end else begin
      frame_boundary <= (ref_gen == boundary_before);
      settle_now     <= (seq_period == settle_period);
    end
  end

  assign take = pending && (settled || settle_now) && frame_boundary;

  // COMMIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (decide && take) begin
      pending <= 1'b0;
    end else if (write_commit) begin
      pending <= 1'b1;
    end
  end

  // PRESENT AND PREVIOUS SETS
  // Settling copies the present set into the previous one 1024 chips after
  // the switch. A switch in the same period keeps that copy as the old set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_cur     <= 64'd0;
      set_prev    <= 64'd0;
      switch_chip   <= 16'd0;
      settle_period <= SETTLE_LEAD;
      settled       <= 1'b1;
      generation  <= 1'b0;
    end else if (decide) begin
      if (settle_now && !settled) begin
        set_prev <= set_cur;
        settled  <= 1'b1;
      end
      if (take) begin
        set_cur     <= set_staged;
        switch_chip   <= seq_period - GEN_AGE;
        settle_period <= seq_period + SETTLE_LEAD;
        settled       <= 1'b0;
        generation  <= !generation;
      end
    end
  end

endmodule
