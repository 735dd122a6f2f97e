// Per-user set, symbol and slot timing of both stages' chips, one user of one stage a cycle.
module desp_user_info #(
  parameter int AGE_S1 = 66,
  parameter int AGE_S2 = 450
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  seq_period,
  input  logic [15:0]  ref_s1,          // r of stage one's chip in the present period
  input  logic [15:0]  ref_s2,

  input  logic [255:0] user_cur,
  input  logic [255:0] user_prev,
  input  logic [63:0]  user_switch,

  output logic [15:0]  s1_chip_next,    // stage one's chip in the next period, from phase 1
  output logic [3:0]   s1_boundary_next, // slot boundary at s1_chip_next, in phase 32 only
  output logic [15:0]  s1_chip,
  output logic [3:0]   s1_enable,       // set of chip n
  output logic [11:0]  s1_sf_log,
  output logic [3:0]   s1_dpdch_end,
  output logic [3:0]   s1_dpdch_start,
  output logic [3:0]   s1_enable_last,  // set of chip n - 1
  output logic [3:0]   s1_pilot_field,  // DPCCH symbol k of chip n - 1 in its slot has k < 6
  output logic [3:0]   s1_pilot_first,  // k = 0
  output logic [3:0]   s1_pilot_last,   // k = 5
  output logic [3:0]   s1_pilot_bit,
  output logic         s1_dpcch_done,   // m mod 256 = 0, alike for every user
  output logic         s1_dpcch_end,    // m mod 256 = 255
  output logic         s1_ovsf_neg,

  output logic [15:0]  s2_chip_next,
  output logic [15:0]  s2_chip,
  output logic [3:0]   s2_enable,
  output logic [11:0]  s2_sf_log,
  output logic [3:0]   s2_dpdch_end,
  output logic [3:0]   s2_dpdch_start,
  output logic [31:0]  s2_weight_d,
  output logic [19:0]  s2_shift_d,
  output logic [3:0]   s2_enable_last,
  output logic [31:0]  s2_weight_c,
  output logic [19:0]  s2_shift_c,
  output logic         s2_dpcch_done,
  output logic         s2_dpcch_end,
  output logic         s2_ovsf_neg
);

  // The chips, the reference counts and the user sets all change in phase 1
  // and then hold for the rest of the period. One pass a cycle therefore
  // serves every user of both stages: stage one in phases 22 to 25 and stage
  // two in 26 to 29. Each pass takes three cycles and leaves its result in a
  // shift register, which in phase 32 holds the eight results in fixed places.
  localparam logic [5:0]  FRAME_PHASE  = 6'd32;
  localparam logic [5:0]  FIRST_PASS   = 6'd22;
  localparam logic [15:0] FRAME_LAST   = 16'd38399;
  localparam logic [7:0]  BLOCK_LAST   = 8'd149;
  localparam logic [8:0]  FRAME_BLOCKS = 9'd150;

  logic frame;

  assign frame = seq_run && (seq_phase == FRAME_PHASE);

  // NEXT CHIPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_chip_next <= 16'd0;
      s2_chip_next <= 16'd0;
    end else begin
      s1_chip_next <= seq_period - 16'(AGE_S1 - 1);
      s2_chip_next <= seq_period - 16'(AGE_S2 - 1);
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

  // 3GPP TS 25.211 uplink DPCCH pilot bits, Npilot = 6: bit k of slot s at 6 s + k.
  // Zeros fill the table up to every value of the 7-bit index, so that no
  // read falls past its end.
  localparam logic [127:0] PILOT_BITS = {38'd0, 90'h39e4beedfdd2cf7eb26d65f};

  function automatic logic pilot_value(input logic [3:0] slot, input logic [3:0] k);
    logic [6:0] place;
    place = {slot, 2'b00} + {1'b0, slot, 1'b0} + {3'b000, k};
    return (k < 4'd6) && (slot < 4'd15) && PILOT_BITS[place];
  endfunction

  // SF - 1 with SF = 4 << sf_log
  function automatic logic [7:0] sf_mask_of(input logic [2:0] log_sf);
    logic [9:0] sf;
    sf = 10'd4 << log_sf;
    return 8'(sf - 10'd1);
  endfunction

  // m div 256 is the reference block less the frame offset, modulo 150.
  function automatic logic [7:0] user_block(input logic [7:0] block, input logic [7:0] offset);
    logic [8:0] place;
    place = {1'b0, block} - {1'b0, offset};
    if (place[8]) begin
      place = place + FRAME_BLOCKS;
    end
    return place[7:0];
  endfunction

  // PASS CHOICE
  // Phase p serves pass (p + 2) mod 8: stage two for 4 to 7, user in the low
  // bits. The pass is registered a cycle ahead to keep the phase decode off
  // the set multiplexers.
  logic [2:0]  pass;
  logic        pass_two;
  logic [1:0]  pass_user;
  logic [15:0] pass_chip;
  logic [15:0] pass_ref;
  logic [15:0] pass_ref_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 3'd0;
    end else begin
      pass <= seq_phase[2:0] + 3'd3;
    end
  end

  assign pass_two      = pass[2];
  assign pass_user     = pass[1:0];
  assign pass_chip     = pass_two ? s2_chip_next : s1_chip_next;
  assign pass_ref      = pass_two ? ref_s2 : ref_s1;
  assign pass_ref_next = (pass_ref == FRAME_LAST) ? 16'd0 : pass_ref + 16'd1;

  // SET CHOICE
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
    .chip           (pass_chip),
    .ref_count      (pass_ref_next),
    .set_cur        (user_cur[64*pass_user+:64]),
    .set_prev       (user_prev[64*pass_user+:64]),
    .switch_chip    (user_switch[16*pass_user+:16]),
    .use_cur        (use_cur),
    .set_now        (set_now),
    .user_chip      (user_chip),
    .use_cur_last   (use_cur_last),
    .set_last       (set_last),
    .user_chip_last (user_chip_last)
  );

  // The pass keeps only the user, the set choices and the blocks; the set
  // fields are read again in the last cycle, since the sets still hold.
  logic       cap_two;
  logic [1:0] cap_user;
  logic       cap_use_cur;
  logic       cap_use_cur_last;
  logic [7:0] cap_offset;
  logic [7:0] cap_offset_last;
  logic [7:0] cap_low;
  logic [7:0] cap_block;
  logic [7:0] cap_block_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_two          <= 1'b0;
      cap_user         <= 2'd0;
      cap_use_cur      <= 1'b0;
      cap_use_cur_last <= 1'b0;
      cap_offset       <= 8'd0;
      cap_offset_last  <= 8'd0;
      cap_low          <= 8'd0;
      cap_block        <= 8'd0;
      cap_block_last   <= 8'd0;
    end else begin
      cap_two          <= pass_two;
      cap_user         <= pass_user;
      cap_use_cur      <= use_cur;
      cap_use_cur_last <= use_cur_last;
      cap_offset       <= set_now[11:4];
      cap_offset_last  <= set_last[11:4];
      cap_low          <= pass_ref_next[7:0];
      cap_block        <= pass_ref_next[15:8];
      if (pass_ref_next[7:0] != 8'd0) begin
        cap_block_last <= pass_ref_next[15:8];
      end else if (pass_ref_next[15:8] == 8'd0) begin
        cap_block_last <= BLOCK_LAST;
      end else begin
        cap_block_last <= pass_ref_next[15:8] - 8'd1;
      end
    end
  end

  // USER BLOCKS
  logic       blk_two;
  logic [1:0] blk_user;
  logic       blk_use_cur;
  logic       blk_use_cur_last;
  logic [7:0] blk_low;
  logic [7:0] blk_now;
  logic [7:0] blk_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_two          <= 1'b0;
      blk_user         <= 2'd0;
      blk_use_cur      <= 1'b0;
      blk_use_cur_last <= 1'b0;
      blk_low          <= 8'd0;
      blk_now          <= 8'd0;
      blk_last         <= 8'd0;
    end else begin
      blk_two          <= cap_two;
      blk_user         <= cap_user;
      blk_use_cur      <= cap_use_cur;
      blk_use_cur_last <= cap_use_cur_last;
      blk_low          <= cap_low;
      blk_now          <= user_block(cap_block, cap_offset);
      blk_last         <= user_block(cap_block_last, cap_offset_last);
    end
  end

  // SYMBOL TIMING
  // A result is {wide, dpdch start, dpdch end, enable last, sf_log, enable}.
  // The wide part holds the weights and shifts for stage two, and for stage
  // one the boundary, slot and symbol, which become boundary, pilot bit and
  // the symbol's place in the pilot field when the result moves to the
  // older half.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] late_now;
  logic [63:0] late_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  late_sf_log;
  logic [6:0]  result_common;
  logic [25:0] result_wide;
  logic [7:0]  result_mask;

  assign late_now      = blk_use_cur ? user_cur[64*blk_user+:64] : user_prev[64*blk_user+:64];
  assign late_last     = blk_use_cur_last ? user_cur[64*blk_user+:64] : user_prev[64*blk_user+:64];
  assign late_sf_log   = late_now[3:1];
  assign result_mask   = sf_mask_of(late_sf_log);
  assign result_common = {(blk_low & result_mask) == 8'd0, (blk_low & result_mask) == result_mask,
                          late_last[0], late_sf_log, late_now[0]};
  assign result_wide   = blk_two ? {late_last[61:57], late_last[51:44], late_now[56:52], late_now[43:36]}
                                 : {17'd0, (blk_low == 8'd0) && slot_start(blk_now), slot_of(blk_last), symbol_of(blk_last)};

  logic [32:0] recent [4];    // stage two, user 3 - i, in phase 32
  logic [11:0] older  [4];    // stage one, user 3 - i, in phase 32

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        recent[i] <= '0;
        older[i]  <= '0;
      end
    end else begin
      recent[0] <= {result_wide, result_common};
      for (int i = 1; i < 4; i++) begin
        recent[i] <= recent[i-1];
        older[i]  <= older[i-1];
      end
      older[0] <= {recent[3][15], pilot_value(recent[3][14:11], recent[3][10:7]),
                   recent[3][10:7] == 4'd5, recent[3][10:7] == 4'd0, recent[3][10:7] < 4'd6, recent[3][6:0]};
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_boundary
    assign s1_boundary_next[u] = older[3-u][11];
  end

  // PERIOD REGISTERS
  // The flags alike for every user follow from the low byte of the next
  // reference count, which is the present one plus 1 even at the frame wrap.
  logic [7:0] s1_low_next;
  logic [7:0] s2_low_next;

  assign s1_low_next = ref_s1[7:0] + 8'd1;
  assign s2_low_next = ref_s2[7:0] + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_chip        <= 16'd0;
      s1_enable      <= 4'd0;
      s1_sf_log      <= 12'd0;
      s1_dpdch_end   <= 4'd0;
      s1_dpdch_start <= 4'd0;
      s1_enable_last <= 4'd0;
      s1_pilot_field <= 4'd0;
      s1_pilot_first <= 4'd0;
      s1_pilot_last  <= 4'd0;
      s1_pilot_bit   <= 4'd0;
      s1_dpcch_done  <= 1'b0;
      s1_dpcch_end   <= 1'b0;
      s1_ovsf_neg    <= 1'b0;
      s2_chip        <= 16'd0;
      s2_enable      <= 4'd0;
      s2_sf_log      <= 12'd0;
      s2_dpdch_end   <= 4'd0;
      s2_dpdch_start <= 4'd0;
      s2_weight_d    <= 32'd0;
      s2_shift_d     <= 20'd0;
      s2_enable_last <= 4'd0;
      s2_weight_c    <= 32'd0;
      s2_shift_c     <= 20'd0;
      s2_dpcch_done  <= 1'b0;
      s2_dpcch_end   <= 1'b0;
      s2_ovsf_neg    <= 1'b0;
    end else if (frame) begin
      s1_chip       <= s1_chip_next;
      s1_dpcch_done <= (s1_low_next == 8'h00);
      s1_dpcch_end  <= (s1_low_next == 8'hFF);
      s1_ovsf_neg   <= s1_low_next[1];
      s2_chip       <= s2_chip_next;
      s2_dpcch_done <= (s2_low_next == 8'h00);
      s2_dpcch_end  <= (s2_low_next == 8'hFF);
      s2_ovsf_neg   <= s2_low_next[1];
      for (int u = 0; u < 4; u++) begin
        s1_enable[u]          <= older[3-u][0];
        s1_sf_log[3*u+:3]     <= older[3-u][3:1];
        s1_enable_last[u]     <= older[3-u][4];
        s1_dpdch_end[u]       <= older[3-u][5];
        s1_dpdch_start[u]     <= older[3-u][6];
        s1_pilot_field[u]     <= older[3-u][7];
        s1_pilot_first[u]     <= older[3-u][8];
        s1_pilot_last[u]      <= older[3-u][9];
        s1_pilot_bit[u]       <= older[3-u][10];
        s2_enable[u]          <= recent[3-u][0];
        s2_sf_log[3*u+:3]     <= recent[3-u][3:1];
        s2_enable_last[u]     <= recent[3-u][4];
        s2_dpdch_end[u]       <= recent[3-u][5];
        s2_dpdch_start[u]     <= recent[3-u][6];
        s2_weight_d[8*u+:8]   <= recent[3-u][14:7];
        s2_shift_d[5*u+:5]    <= recent[3-u][19:15];
        s2_weight_c[8*u+:8]   <= recent[3-u][27:20];
        s2_shift_c[5*u+:5]    <= recent[3-u][32:28];
      end
    end
  end

  // The passes rely on inputs that hold from the first pass to the load.
  logic [623:0] pass_inputs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_inputs <= '0;
    end else if (seq_run && (seq_phase == FIRST_PASS)) begin
      pass_inputs <= {user_cur, user_prev, user_switch, seq_period, ref_s1, ref_s2};
    end
  end

  always_ff @(posedge clk) begin
    assert ((frame && (pass_inputs != {user_cur, user_prev, user_switch, seq_period, ref_s1, ref_s2})) !== 1'b1)
      else $error("desp_user_info: pass inputs changed between phase 22 and the load");
  end

endmodule
