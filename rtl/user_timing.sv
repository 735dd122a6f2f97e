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

  logic [15:0] ref_last;
  logic [15:0] chip_cur;
  logic [15:0] chip_prev;
  logic [15:0] chip_cur_last;
  logic [15:0] chip_prev_last;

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
  // number and the low byte of the reference count passes through.
  assign ref_last = (ref_count == 16'd0) ? 16'd38399 : ref_count - 16'd1;

  // The three candidates are formed side by side to keep one adder deep.
  // Only the sign and the low byte of each are used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] frame_chip(input logic [15:0] count, input logic [7:0] tau);
    logic [9:0] block;
    logic [9:0] block_once;
    logic [9:0] block_twice;
    block       = {2'b00, count[15:8]} - {2'b00, tau};
    block_once  = {2'b00, count[15:8]} - {2'b00, tau} + BLOCKS_PER_FRAME;
    block_twice = {2'b00, count[15:8]} - {2'b00, tau} + 2 * BLOCKS_PER_FRAME;
    if (!block[9]) begin
      return {block[7:0], count[7:0]};
    end else if (!block_once[9]) begin
      return {block_once[7:0], count[7:0]};
    end
    return {block_twice[7:0], count[7:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Both sets' user chips are formed while the chip age is compared, so the
  // comparison only drives the last multiplexer.
  assign chip_cur       = frame_chip(ref_count, set_cur[11:4]);
  assign chip_prev      = frame_chip(ref_count, set_prev[11:4]);
  assign chip_cur_last  = frame_chip(ref_last, set_cur[11:4]);
  assign chip_prev_last = frame_chip(ref_last, set_prev[11:4]);

  assign user_chip      = use_cur ? chip_cur : chip_prev;
  assign user_chip_last = use_cur_last ? chip_cur_last : chip_prev_last;

endmodule
