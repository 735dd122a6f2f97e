// Per-user set, symbol and slot timing of one stage's chip, held for a period.
module desp_user_info #(
  parameter int AGE = 66
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  seq_period,
  input  logic [15:0]  ref_count,       // r of this stage's chip in the present period

  input  logic [255:0] user_cur,
  input  logic [255:0] user_prev,
  input  logic [63:0]  user_switch,

  output logic [15:0]  chip_next,       // this stage's chip in the next period, from phase 1
  output logic [3:0]   boundary_next,   // slot boundary at chip_next, from phase 32

  output logic [15:0]  chip,
  output logic [3:0]   enable,          // set of chip n
  output logic [11:0]  sf_log,
  output logic [3:0]   dpdch_end,
  output logic [3:0]   dpdch_start,
  output logic [31:0]  weight_d,
  output logic [19:0]  shift_d,
  output logic [3:0]   enable_last,     // set of chip n - 1
  output logic [31:0]  weight_c,
  output logic [19:0]  shift_c,
  output logic [15:0]  pilot_k,         // DPCCH symbol of chip n - 1 within its slot
  output logic [3:0]   pilot_bit,
  output logic         dpcch_done,      // m mod 256 = 0, alike for every user
  output logic         dpcch_end,       // m mod 256 = 255
  output logic         ovsf_neg
);

  // The next period's chip and its timing follow from the period's own
  // counts and sets, which hold all period, through a free-running pipeline
  // of four registers. They become the stage's chip at the end of phase 32,
  // one cycle before the first finger fetch.
  localparam logic [5:0]  FRAME_PHASE  = 6'd32;
  localparam logic [15:0] FRAME_LAST   = 16'd38399;
  localparam logic [7:0]  BLOCK_LAST   = 8'd149;
  localparam logic [8:0]  FRAME_BLOCKS = 9'd150;

  logic frame;

  assign frame = seq_run && (seq_phase == FRAME_PHASE);

  // NEXT CHIP
  logic [15:0] ref_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_next <= 16'd0;
      ref_next  <= 16'd0;
    end else begin
      chip_next <= seq_period - 16'(AGE - 1);
      ref_next  <= (ref_count == FRAME_LAST) ? 16'd0 : ref_count + 16'd1;
    end
  end

  // SLOT AND SYMBOL OF A BLOCK
  function automatic logic [3:0] slot_of(input logic [7:0] block);
    logic [3:0] slot;
    slot = 4'd0;
    for (int s = 1; s < 15; s++) begin
      if (block >= 8'(10 * s)) begin
        slot = 4'(s);
      end
    end
    return slot;
  endfunction

  function automatic logic [3:0] symbol_of(input logic [7:0] block);
    logic [3:0] slot;
    logic [7:0] base;
    slot = slot_of(block);
    base = {1'b0, slot, 3'b000} + {3'b000, slot, 1'b0};
    return 4'(block - base);
  endfunction

  // 3GPP TS 25.211 uplink DPCCH pilot bits, Npilot = 6: bit k of slot s at 6 s + k.
  // Zeros fill the table up to every value of the 7-bit index, so that no
  // read falls past its end.
  localparam logic [127:0] PILOT_BITS = {38'd0, 90'h39e4beedfdd2cf7eb26d65f};

  function automatic logic pilot_value(input logic [3:0] slot, input logic [3:0] k);
    logic [6:0] place;
    place = {slot, 2'b00} + {1'b0, slot, 1'b0} + {3'b000, k};
    return (k < 4'd6) && (slot < 4'd15) && PILOT_BITS[place];
  endfunction

  // SETS
  logic [3:0]  cap_enable;
  logic [11:0] cap_sf_log;
  logic [31:0] cap_weight_d;
  logic [19:0] cap_shift_d;
  logic [31:0] cap_offset;
  logic [3:0]  cap_enable_last;
  logic [31:0] cap_weight_c;
  logic [19:0] cap_shift_c;
  logic [31:0] cap_offset_last;
  logic [7:0]  cap_block;
  logic [7:0]  cap_block_last;
  logic [7:0]  cap_low;

  for (genvar u = 0; u < 4; u++) begin : g_user
    // Only the sets are taken; the user chips follow from the blocks below
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] set_now;
    logic [63:0] set_last;
    logic [15:0] user_chip;
    logic [15:0] user_chip_last;
    logic        use_cur;
    logic        use_cur_last;
    /* verilator lint_on UNUSEDSIGNAL */

    user_timing u_timing (
      .chip           (chip_next),
      .ref_count      (ref_next),
      .set_cur        (user_cur[64*u+:64]),
      .set_prev       (user_prev[64*u+:64]),
      .switch_chip    (user_switch[16*u+:16]),
      .use_cur        (use_cur),
      .set_now        (set_now),
      .user_chip      (user_chip),
      .use_cur_last   (use_cur_last),
      .set_last       (set_last),
      .user_chip_last (user_chip_last)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cap_enable[u]           <= 1'b0;
        cap_sf_log[3*u+:3]      <= 3'd0;
        cap_weight_d[8*u+:8]    <= 8'd0;
        cap_shift_d[5*u+:5]     <= 5'd0;
        cap_offset[8*u+:8]      <= 8'd0;
        cap_enable_last[u]      <= 1'b0;
        cap_weight_c[8*u+:8]    <= 8'd0;
        cap_shift_c[5*u+:5]     <= 5'd0;
        cap_offset_last[8*u+:8] <= 8'd0;
      end else begin
        cap_enable[u]           <= set_now[0];
        cap_sf_log[3*u+:3]      <= set_now[3:1];
        cap_weight_d[8*u+:8]    <= set_now[43:36];
        cap_shift_d[5*u+:5]     <= set_now[56:52];
        cap_offset[8*u+:8]      <= set_now[11:4];
        cap_enable_last[u]      <= set_last[0];
        cap_weight_c[8*u+:8]    <= set_last[51:44];
        cap_shift_c[5*u+:5]     <= set_last[61:57];
        cap_offset_last[8*u+:8] <= set_last[11:4];
      end
    end
  end

  // Blocks of 256 chips of the reference count, for chip n and n - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_low        <= 8'd0;
      cap_block      <= 8'd0;
      cap_block_last <= 8'd0;
    end else begin
      cap_low   <= ref_next[7:0];
      cap_block <= ref_next[15:8];
      if (ref_next[7:0] != 8'd0) begin
        cap_block_last <= ref_next[15:8];
      end else if (ref_next[15:8] == 8'd0) begin
        cap_block_last <= BLOCK_LAST;
      end else begin
        cap_block_last <= ref_next[15:8] - 8'd1;
      end
    end
  end

  // USER BLOCKS
  // m div 256 is the reference block less the frame offset, modulo 150.
  function automatic logic [7:0] user_block(input logic [7:0] block, input logic [7:0] offset);
    logic [8:0] place;
    place = {1'b0, block} - {1'b0, offset};
    if (place[8]) begin
      place = place + FRAME_BLOCKS;
    end
    return place[7:0];
  endfunction

  logic [31:0] blk_now;
  logic [31:0] blk_last;
  logic [11:0] blk_sf_log;
  logic [7:0]  blk_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_now    <= 32'd0;
      blk_last   <= 32'd0;
      blk_sf_log <= 12'd0;
      blk_low    <= 8'd0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        blk_now[8*u+:8]  <= user_block(cap_block, cap_offset[8*u+:8]);
        blk_last[8*u+:8] <= user_block(cap_block_last, cap_offset_last[8*u+:8]);
      end
      blk_sf_log <= cap_sf_log;
      blk_low    <= cap_low;
    end
  end

  // SYMBOL TIMING
  logic [3:0]  der_dpdch_end;
  logic [3:0]  der_dpdch_start;
  logic [15:0] der_pilot_k;
  logic [15:0] der_pilot_slot;
  logic        der_done;
  logic        der_end;
  logic        der_ovsf_neg;

  // SF - 1 with SF = 4 << sf_log
  function automatic logic [7:0] sf_mask_of(input logic [2:0] log_sf);
    logic [9:0] sf;
    sf = 10'd4 << log_sf;
    return 8'(sf - 10'd1);
  endfunction

  function automatic logic slot_start(input logic [7:0] block);
    logic start;
    start = 1'b0;
    for (int s = 0; s < 15; s++) begin
      if (block == 8'(10 * s)) begin
        start = 1'b1;
      end
    end
    return start;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      der_dpdch_end   <= 4'd0;
      der_dpdch_start <= 4'd0;
      der_pilot_k     <= 16'd0;
      der_pilot_slot  <= 16'd0;
      boundary_next   <= 4'd0;
      der_done        <= 1'b0;
      der_end         <= 1'b0;
      der_ovsf_neg    <= 1'b0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        der_dpdch_end[u]       <= ((blk_low & sf_mask_of(blk_sf_log[3*u+:3])) == sf_mask_of(blk_sf_log[3*u+:3]));
        der_dpdch_start[u]     <= ((blk_low & sf_mask_of(blk_sf_log[3*u+:3])) == 8'd0);
        der_pilot_k[4*u+:4]    <= symbol_of(blk_last[8*u+:8]);
        der_pilot_slot[4*u+:4] <= slot_of(blk_last[8*u+:8]);
        boundary_next[u]       <= (blk_low == 8'd0) && slot_start(blk_now[8*u+:8]);
      end
      der_done     <= (blk_low == 8'd0);
      der_end      <= (blk_low == 8'hFF);
      der_ovsf_neg <= blk_low[1];
    end
  end

  // PERIOD REGISTERS
  logic [3:0] new_pilot_bit;

  for (genvar u = 0; u < 4; u++) begin : g_pilot
    assign new_pilot_bit[u] = pilot_value(der_pilot_slot[4*u+:4], der_pilot_k[4*u+:4]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip        <= 16'd0;
      enable      <= 4'd0;
      sf_log      <= 12'd0;
      dpdch_end   <= 4'd0;
      dpdch_start <= 4'd0;
      weight_d    <= 32'd0;
      shift_d     <= 20'd0;
      enable_last <= 4'd0;
      weight_c    <= 32'd0;
      shift_c     <= 20'd0;
      pilot_k     <= 16'd0;
      pilot_bit   <= 4'd0;
      dpcch_done  <= 1'b0;
      dpcch_end   <= 1'b0;
      ovsf_neg    <= 1'b0;
    end else if (frame) begin
      chip        <= chip_next;
      enable      <= cap_enable;
      sf_log      <= cap_sf_log;
      dpdch_end   <= der_dpdch_end;
      dpdch_start <= der_dpdch_start;
      weight_d    <= cap_weight_d;
      shift_d     <= cap_shift_d;
      enable_last <= cap_enable_last;
      weight_c    <= cap_weight_c;
      shift_c     <= cap_shift_c;
      pilot_k     <= der_pilot_k;
      pilot_bit   <= new_pilot_bit;
      dpcch_done  <= der_done;
      dpcch_end   <= der_end;
      ovsf_neg    <= der_ovsf_neg;
    end
  end

endmodule
