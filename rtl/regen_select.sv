// Picks the finger version that regenerates each of the two residual samples of chip x.
module regen_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_chip,
  input  logic        bus_valid,
  input  logic [42:0] bus_cur,
  input  logic [42:0] bus_prev,
  input  logic [15:0] bus_start,
  input  logic [15:0] bus_prev_start,
  output logic [1:0]  sel_valid,     // sample s has a version
  output logic [1:0]  sel_user,
  output logic [5:0]  sel_offset,    // chip x + 4 minus the newest window chip
  output logic        sel_odd_delay,
  output logic [31:0] sel_e0,        // sample s at [16s+15:16s]
  output logic [31:0] sel_e1
);

  // Version fields
  localparam int V_USER   = 0;
  localparam int V_DELAY  = 2;
  localparam int V_ACTIVE = 10;
  localparam int V_E0     = 11;
  localparam int V_E1     = 27;

  logic [16:0] start_half;
  logic [6:0]  delay_cur;
  logic [6:0]  delay_prev;
  logic [1:0]  claim_cur;
  logic [1:0]  claim_prev;
  logic [1:0]  use_cur;
  logic [1:0]  use_prev;
  logic [1:0]  take_cur;
  logic [1:0]  take_prev;
  logic        used;
  logic        window_cur;
  logic [6:0]  delay;
  logic [1:0]  user;
  logic [15:0] age_start;
  logic [15:0] prev_span;
  logic        span_fault;
  logic        version_fault;

  logic [15:0] age_prev_start;

  // Only the signs of these distances and the chip part of lead_prev are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] lead_cur [2];
  logic [16:0] lead_prev [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // CLAIM RULE
  // Half-chip distances are taken modulo 2^17 and judged by their sign.
  assign start_half = {bus_start, 1'b0};
  assign delay_cur  = bus_cur[V_DELAY +: 7];
  assign delay_prev = bus_prev[V_DELAY +: 7];

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic [16:0] half_chip;

    assign half_chip    = {x_chip, 1'(s)};
    assign lead_cur[s]  = half_chip - {10'd0, delay_cur} - start_half;
    assign lead_prev[s] = half_chip - {10'd0, delay_prev} - start_half;
    assign claim_cur[s]  = ~lead_cur[s][16];
    assign claim_prev[s] = lead_prev[s][16];
    assign use_cur[s]    = claim_cur[s] && bus_cur[V_ACTIVE];
    assign use_prev[s]   = !use_cur[s] && claim_prev[s] && bus_prev[V_ACTIVE];
  end

  // WINDOW VERSION
  // Two active versions that serve the samples of one chip share user and
  // delay, since a new user or delay always starts inactive. The window is
  // taken from sample 1's version, or from sample 0's when 1 has none.
  assign window_cur = use_cur[1] || (!use_prev[1] && use_cur[0]);
  assign delay      = window_cur ? delay_cur : delay_prev;
  assign user       = window_cur ? bus_cur[V_USER +: 2] : bus_prev[V_USER +: 2];

  // A sample without a version carries zero estimates, and a finger
  // without one a zero window, so that with a single lane the records of
  // sample 0 and of the delayed sample 1 can merge with an OR.
  assign take_cur  = {2{bus_valid}} & use_cur;
  assign take_prev = {2{bus_valid}} & use_prev;
  assign used      = |(take_cur | take_prev);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid     <= '0;
      sel_user      <= '0;
      sel_offset    <= '0;
      sel_odd_delay <= 1'b0;
      sel_e0        <= '0;
      sel_e1        <= '0;
    end else begin
      sel_valid     <= take_cur | take_prev;
      sel_user      <= used ? user : 2'd0;
      sel_offset    <= used ? delay[6:1] : 6'd0;
      sel_odd_delay <= used && delay[0];
      for (int s = 0; s < 2; s++) begin
        sel_e0[16 * s +: 16] <= ({16{take_cur[s]}} & bus_cur[V_E0 +: 16]) | ({16{take_prev[s]}} & bus_prev[V_E0 +: 16]);
        sel_e1[16 * s +: 16] <= ({16{take_cur[s]}} & bus_cur[V_E1 +: 16]) | ({16{take_prev[s]}} & bus_prev[V_E1 +: 16]);
      end
    end
  end

  // VERSION CHECKS
  // A sample handled with prev must lie inside prev's span. Chip distances
  // wrap at 2^16, so only a centre up to 1024 chips before cur's start, and a
  // prev that began less than 32768 chips before cur, are judged. A settled
  // prev starts with cur and equals it.
  assign age_start      = lead_prev[0][16:1];
  assign age_prev_start = age_start + prev_span;
  assign prev_span      = bus_start - bus_prev_start;

  assign span_fault   = bus_valid && use_prev[0] && (age_start >= 16'hFC00) && (prev_span != 16'd0)
                        && !prev_span[15] && (age_prev_start >= prev_span);
  assign version_fault = bus_valid && use_cur[1] && use_prev[0]
                         && ((delay_cur != delay_prev) || (bus_cur[V_USER +: 2] != bus_prev[V_USER +: 2]));

  // Only a known fault fails, so nothing is reported before reset acts
  always_ff @(posedge clk) begin
    assert (span_fault !== 1'b1)
      else $error("regenerator sample handled with prev before its start chip");
    assert (version_fault !== 1'b1)
      else $error("regenerator samples of one chip on active versions of unlike user or delay");
  end

endmodule
