// Picks the user set that applies to a chip and the user chip within its frame.
module user_timing (
  input  logic [15:0] chip,
  input  logic [15:0] ref_count,
  input  logic [63:0] set_cur,
  input  logic [63:0] set_prev,
  input  logic [15:0] switch_chip,
  output logic        use_cur,
  output logic [63:0] set_now,
  output logic [15:0] user_chip,
  output logic        use_cur_last,
  output logic [63:0] set_last,
  output logic [15:0] user_chip_last
);

  localparam logic [9:0] BLOCKS_PER_FRAME = 10'd150;

  logic        borrow;
  logic [7:0]  low_last;
  logic [7:0]  block_cur;
  logic [7:0]  block_prev;
  logic [7:0]  block_cur_last;
  logic [7:0]  block_prev_last;

  // Only the sign of the chip age is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] age_now;
  logic [15:0] age_last;
  /* verilator lint_on UNUSEDSIGNAL */

  // SET SELECTION
  // The age of chip - 1 is chip + ~switch_chip, which saves a decrement
  assign age_now  = chip - switch_chip;
  assign age_last = chip + ~switch_chip;

  assign use_cur      = ~age_now[15];
  assign use_cur_last = ~age_last[15];
  assign set_now      = use_cur ? set_cur : set_prev;
  assign set_last     = use_cur_last ? set_cur : set_prev;

  // USER CHIP
  // The frame is 150 blocks of 256 chips, so the offset only moves the block
  // number. Chip - 1 borrows from the block only when the low byte is zero,
  // so its block is formed beside the others instead of after a decrement.
  assign borrow   = (ref_count[7:0] == 8'd0);
  assign low_last = ref_count[7:0] - 8'd1;

  // The three candidates are formed side by side to keep one adder deep.
  // Only the sign and the low byte of each are used. The previous set's
  // block adds the complement instead, so that synthesis does not share one
  // subtractor behind the set multiplexer, which would put the arithmetic
  // after the chip comparison.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] frame_block(input logic [7:0] count_block, input logic borrow_in, input logic [7:0] tau);
    logic [9:0] block;
    logic [9:0] block_once;
    logic [9:0] block_twice;
    logic [7:0] frame;
    block       = {2'b00, count_block} - {2'b00, tau} - {9'd0, borrow_in};
    block_once  = {2'b00, count_block} - {2'b00, tau} - {9'd0, borrow_in} + BLOCKS_PER_FRAME;
    block_twice = {2'b00, count_block} - {2'b00, tau} - {9'd0, borrow_in} + 2 * BLOCKS_PER_FRAME;
    if (!block[9]) begin
      frame = block[7:0];
    end else if (!block_once[9]) begin
      frame = block_once[7:0];
    end else begin
      frame = block_twice[7:0];
    end
    return frame;
  endfunction

  function automatic logic [7:0] frame_block_alt(input logic [7:0] count_block, input logic borrow_in, input logic [7:0] tau);
    logic [9:0] block;
    logic [9:0] block_once;
    logic [9:0] block_twice;
    logic [7:0] frame;
    block       = {2'b00, count_block} + {2'b11, ~tau} + {9'd0, !borrow_in};
    block_once  = {2'b00, count_block} + {2'b11, ~tau} + {9'd0, !borrow_in} + BLOCKS_PER_FRAME;
    block_twice = {2'b00, count_block} + {2'b11, ~tau} + {9'd0, !borrow_in} + 2 * BLOCKS_PER_FRAME;
    if (!block[9]) begin
      frame = block[7:0];
    end else if (!block_once[9]) begin
      frame = block_once[7:0];
    end else begin
      frame = block_twice[7:0];
    end
    return frame;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign block_cur       = frame_block(ref_count[15:8], 1'b0, set_cur[11:4]);
  assign block_prev      = frame_block_alt(ref_count[15:8], 1'b0, set_prev[11:4]);
  assign block_cur_last  = frame_block(ref_count[15:8], borrow, set_cur[11:4]);
  assign block_prev_last = frame_block_alt(ref_count[15:8], borrow, set_prev[11:4]);

  assign user_chip      = {use_cur ? block_cur : block_prev, ref_count[7:0]};
  assign user_chip_last = {use_cur_last ? block_cur_last : block_prev_last, low_last};

endmodule
