// Root-raised-cosine shaping of both residual samples of a finger from its user's history.
module regen_shaper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   sel_valid,
  input  logic [1:0]   sel_user,
  input  logic [5:0]   sel_offset,
  input  logic         sel_odd_delay,
  input  logic [31:0]  sel_e0,
  input  logic [31:0]  sel_e1,
  input  logic [1151:0] history,    // user u at [288u+287:288u]
  input  logic [159:0] weights,     // user u at [40u+39:40u]
  output logic [1:0]   shp_valid,
  output logic [1:0]   shp_user,
  output logic [31:0]  shp_e0,
  output logic [31:0]  shp_e1,
  output logic [27:0]  shp_u_i,     // sample s at [14s+13:14s]
  output logic [27:0]  shp_u_q
);

  localparam int TAPS  = 9;
  localparam int ENTRY = 4;
  localparam int SPAN  = 72 * ENTRY;

  // Entry bits
  localparam int E_MARKER = 0;
  localparam int E_SWAP   = 1;
  localparam int E_NEG_I  = 2;
  localparam int E_NEG_Q  = 3;

  logic [SPAN-1:0]       user_history;
  logic [SPAN-1:0]       shift_stage [7];

  logic [1:0]            win_valid;
  logic [1:0]            win_user;
  logic                  win_odd_delay;
  logic [31:0]           win_e0;
  logic [31:0]           win_e1;
  logic [TAPS*ENTRY-1:0] win_taps;
  logic [39:0]           win_weights;

  logic signed [9:0]     value_i [TAPS];
  logic signed [9:0]     value_q [TAPS];

  logic signed [10:0]    even_i [4];
  logic signed [10:0]    even_q [4];
  logic signed [10:0]    odd_i [4];
  logic signed [10:0]    odd_q [4];

  logic signed [13:0]    pulse_even_i;
  logic signed [13:0]    pulse_even_q;
  logic signed [13:0]    pulse_odd_i;
  logic signed [13:0]    pulse_odd_q;

  // WINDOW
  // Tap k is history entry offset + k, chip x + 4 - offset - k. With
  // offset = delay div 2 the nine taps cover the pulses of both samples.
  assign user_history   = history[SPAN * sel_user +: SPAN];
  assign shift_stage[0] = user_history;

  for (genvar b = 0; b < 6; b++) begin : g_shift
    assign shift_stage[b + 1] = sel_offset[b] ? (shift_stage[b] >> (ENTRY * (1 << b))) : shift_stage[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid     <= '0;
      win_user      <= '0;
      win_odd_delay <= 1'b0;
      win_e0        <= '0;
      win_e1        <= '0;
      win_taps      <= '0;
      win_weights   <= '0;
    end else begin
      win_valid     <= sel_valid;
      win_user      <= sel_user;
      win_odd_delay <= sel_odd_delay;
      win_e0        <= sel_e0;
      win_e1        <= sel_e1;
      win_taps      <= shift_stage[6][TAPS*ENTRY-1:0];
      win_weights   <= weights[40 * sel_user +: 40];
    end
  end

  // CHIP VALUES
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [3:0]        tap;
    logic [19:0]       epoch_weights;
    logic signed [9:0] weight_sum;
    logic signed [9:0] weight_diff;
    logic signed [9:0] mag_i;
    logic signed [9:0] mag_q;

    assign tap           = win_taps[ENTRY * k +: ENTRY];
    assign epoch_weights = tap[E_MARKER] ? win_weights[39:20] : win_weights[19:0];
    assign weight_sum    = epoch_weights[9:0];
    assign weight_diff   = epoch_weights[19:10];
    assign mag_i         = tap[E_SWAP] ? weight_sum : weight_diff;
    assign mag_q         = tap[E_SWAP] ? weight_diff : weight_sum;

    assign value_i[k] = tap[E_NEG_I] ? -mag_i : mag_i;
    assign value_q[k] = tap[E_NEG_Q] ? -mag_q : mag_q;
  end

  // PAIR SUMS
  // The sample with an even centre has it on tap 4. The other one is
  // centred between taps 3 and 4 for an even delay, or 4 and 5 for an odd
  // one. Taps at equal distance from a centre share a coefficient. Values,
  // pairs and pulses form one stage, so that a single multiplier lane can
  // take both samples of 12 fingers before the sums are read.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign even_i[p] = 11'(value_i[5 + p]) + 11'(value_i[3 - p]);
    assign even_q[p] = 11'(value_q[5 + p]) + 11'(value_q[3 - p]);
    assign odd_i[p]  = win_odd_delay ? 11'(value_i[5 + p]) + 11'(value_i[4 - p])
                                     : 11'(value_i[4 + p]) + 11'(value_i[3 - p]);
    assign odd_q[p]  = win_odd_delay ? 11'(value_q[5 + p]) + 11'(value_q[4 - p])
                                     : 11'(value_q[4 + p]) + 11'(value_q[3 - p]);
  end

  // PULSE SUMS
  // Even centre: taps 64, -3, 3, -2, 2 from the centre out. Odd centre:
  // 38, -11, 5, -2. The rounding constant of the shift by 4 is added here.
  function automatic logic signed [13:0] pulse_even(input logic signed [9:0] centre,
                                                    input logic signed [10:0] p1,
                                                    input logic signed [10:0] p2,
                                                    input logic signed [10:0] p3,
                                                    input logic signed [10:0] p4);
    logic signed [17:0] total;
    total = 18'sd64 * centre - 18'sd3 * p1 + 18'sd3 * p2 - 18'sd2 * p3 + 18'sd2 * p4 + 18'sd8;
    return 14'(total >>> 4);
  endfunction

  function automatic logic signed [13:0] pulse_odd(input logic signed [10:0] p1,
                                                   input logic signed [10:0] p2,
                                                   input logic signed [10:0] p3,
                                                   input logic signed [10:0] p4);
    logic signed [17:0] total;
    total = 18'sd38 * p1 - 18'sd11 * p2 + 18'sd5 * p3 - 18'sd2 * p4 + 18'sd8;
    return 14'(total >>> 4);
  endfunction

  assign pulse_even_i = pulse_even(value_i[4], even_i[0], even_i[1], even_i[2], even_i[3]);
  assign pulse_even_q = pulse_even(value_q[4], even_q[0], even_q[1], even_q[2], even_q[3]);
  assign pulse_odd_i  = pulse_odd(odd_i[0], odd_i[1], odd_i[2], odd_i[3]);
  assign pulse_odd_q  = pulse_odd(odd_q[0], odd_q[1], odd_q[2], odd_q[3]);

  // Sample s is centred on a chip when s equals the delay's parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shp_valid <= '0;
      shp_user  <= '0;
      shp_e0    <= '0;
      shp_e1    <= '0;
      shp_u_i   <= '0;
      shp_u_q   <= '0;
    end else begin
      shp_valid <= win_valid;
      shp_user  <= win_user;
      shp_e0    <= win_e0;
      shp_e1    <= win_e1;
      if (win_odd_delay) begin
        shp_u_i <= {pulse_even_i, pulse_odd_i};
        shp_u_q <= {pulse_even_q, pulse_odd_q};
      end else begin
        shp_u_i <= {pulse_odd_i, pulse_even_i};
        shp_u_q <= {pulse_odd_q, pulse_even_q};
      end
    end
  end

endmodule
