// Picks the finger version that regenerates one residual sample of the chip.
module regen_select #(
  parameter int SAMPLE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_chip,
  input  logic        bus_valid,
  input  logic [42:0] bus_cur,
  input  logic [42:0] bus_prev,
  input  logic [15:0] bus_start,
  input  logic [15:0] bus_prev_start,
  output logic        sel_valid,
  output logic [1:0]  sel_user,
  output logic [6:0]  sel_offset,   // chip x minus the pulse centre chip
  output logic        sel_odd,      // pulse centre falls on sample 1
  output logic [15:0] sel_e0,
  output logic [15:0] sel_e1
);

  localparam logic SAMPLE_BIT = (SAMPLE != 0);

  // Version fields
  localparam int V_USER   = 0;
  localparam int V_DELAY  = 2;
  localparam int V_ACTIVE = 10;
  localparam int V_E0     = 11;
  localparam int V_E1     = 27;

  logic [16:0] half_chip;
  logic [16:0] start_half;
  logic [6:0]  delay_cur;
  logic [6:0]  delay_prev;
  logic        claim_cur;
  logic        claim_prev;
  logic        use_cur;
  logic        use_prev;
  logic [6:0]  delay;
  logic [6:0]  offset;
  logic [15:0] age_start;

  // Only the signs of these distances and the chip part of lead_prev are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] lead_cur;
  logic [16:0] lead_prev;
  logic [15:0] age_prev_start;
  /* verilator lint_on UNUSEDSIGNAL */

  // CLAIM RULE
  // Half-chip distances are taken modulo 2^17 and judged by their sign.
  assign half_chip  = {x_chip, SAMPLE_BIT};
  assign start_half = {bus_start, 1'b0};
  assign delay_cur  = bus_cur[V_DELAY +: 7];
  assign delay_prev = bus_prev[V_DELAY +: 7];

  assign lead_cur  = half_chip - {10'd0, delay_cur} - start_half;
  assign lead_prev = half_chip - {10'd0, delay_prev} - start_half;

  assign claim_cur  = ~lead_cur[16];
  assign claim_prev = lead_prev[16];
  assign use_cur    = claim_cur && bus_cur[V_ACTIVE];
  assign use_prev   = !use_cur && claim_prev && bus_prev[V_ACTIVE];

  assign delay = use_cur ? delay_cur : delay_prev;

  // PULSE CENTRE
  assign offset = {1'b0, delay[6:1]} + {6'd0, delay[0] && !SAMPLE_BIT};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid  <= 1'b0;
      sel_user   <= '0;
      sel_offset <= '0;
      sel_odd    <= 1'b0;
      sel_e0     <= '0;
      sel_e1     <= '0;
    end else begin
      sel_valid  <= bus_valid && (use_cur || use_prev);
      sel_user   <= use_cur ? bus_cur[V_USER +: 2] : bus_prev[V_USER +: 2];
      sel_offset <= offset;
      sel_odd    <= delay[0] ^ SAMPLE_BIT;
      sel_e0     <= use_cur ? bus_cur[V_E0 +: 16] : bus_prev[V_E0 +: 16];
      sel_e1     <= use_cur ? bus_cur[V_E1 +: 16] : bus_prev[V_E1 +: 16];
    end
  end

  // TWO VERSIONS SUFFICE
  // A sample handled with prev must lie inside prev's span. Only a centre up
  // to 1024 chips before cur's start is judged, because older distances wrap.
  assign age_start      = lead_prev[16:1];
  assign age_prev_start = age_start + bus_start - bus_prev_start;

  always_ff @(posedge clk) begin
    if (bus_valid && use_prev && claim_prev && (age_start >= 16'hFC00)) begin
      assert (!age_prev_start[15])
        else $error("regenerator sample handled with prev before its start chip");
    end
  end

endmodule
