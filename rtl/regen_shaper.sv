// Root-raised-cosine shaping of the residual samples of a finger from its user's history.
module regen_shaper #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    sel_valid,
  input  logic                sel_sample,    // sample of the record, with one lane
  input  logic [1:0]          sel_user,
  input  logic [5:0]          sel_offset,
  input  logic                sel_odd_delay,
  input  logic [16*LANES-1:0] sel_e0,        // lane l at [16l+15:16l]
  input  logic [16*LANES-1:0] sel_e1,
  input  logic [1151:0]       history,       // user u at [288u+287:288u]
  input  logic [127:0]        weights,       // user u at [32u+31:32u]
  output logic [LANES-1:0]    shp_valid,
  output logic                shp_sample,
  output logic [1:0]          shp_user,
  output logic [16*LANES-1:0] shp_e0,
  output logic [16*LANES-1:0] shp_e1,
  output logic [14*LANES-1:0] shp_u_i,       // lane l at [14l+13:14l]
  output logic [14*LANES-1:0] shp_u_q
);

  localparam int TAPS  = 9;
  localparam int ENTRY = 4;
  localparam int SPAN  = 72 * ENTRY;

  // Entry bits
  localparam int E_MARKER = 0;
  localparam int E_SWAP   = 1;
  localparam int E_NEG_I  = 2;
  localparam int E_NEG_Q  = 3;

  localparam int FIRST_KEEP = ENTRY * (TAPS + 31);
  localparam int FIRST_STEP = ENTRY * 32;

  logic [FIRST_KEEP-1:0] first_stage;

  logic [LANES-1:0]      win_valid;
  logic                  win_sample;
  logic [1:0]            win_user;
  logic                  win_odd_delay;
  logic [16*LANES-1:0]   win_e0;
  logic [16*LANES-1:0]   win_e1;
  logic [TAPS*ENTRY-1:0] win_taps;
  logic [TAPS*ENTRY-1:0] lane_taps;
  logic [31:0]           user_weights;
  logic [39:0]           win_weights;

  logic [9:0]            flip_i [TAPS];     // value, less 1 where negative
  logic [9:0]            flip_q [TAPS];
  logic [TAPS-1:0]       neg_i;
  logic [TAPS-1:0]       neg_q;


  // WINDOW
  // Tap k is history entry offset + k, chip x + 4 - offset - k. With
  // offset = delay div 2 the nine taps cover the pulses of both samples.
  // The largest step comes first, chosen together with the user from eight
  // sources, so that each stage keeps only the entries that the steps after
  // it can still reach.
  always_comb begin
    first_stage = '0;
    for (int u = 0; u < 4; u++) begin
      for (int b = 0; b < 2; b++) begin
        if ((sel_user == 2'(u)) && (sel_offset[5] == 1'(b))) begin
          first_stage = first_stage | history[SPAN * u + FIRST_STEP * b +: FIRST_KEEP];
        end
      end
    end
  end

  for (genvar b = 4; b >= 0; b--) begin : g_shift
    localparam int KEEP = ENTRY * (TAPS + (1 << b) - 1);
    localparam int STEP = ENTRY * (1 << b);

    logic [KEEP-1:0] stage;

    if (b == 4) begin : g_first
      assign stage = sel_offset[b] ? first_stage[STEP +: KEEP] : first_stage[KEEP-1:0];
    end else begin : g_next
      assign stage = sel_offset[b] ? g_shift[b + 1].stage[STEP +: KEEP] : g_shift[b + 1].stage[KEEP-1:0];
    end
  end

  // With one lane, taps 5 to 8 are the four after the centre for a record
  // centred on a chip, and taps 0 to 3 and 5 to 8 the four on each side of
  // the centre for one centred between chips. Sample 0 of an odd delay
  // therefore starts one entry later.
  if (LANES == 1) begin : g_single_taps
    logic [TAPS*ENTRY-1:0] window;
    logic                  on_chip;
    logic                  one_later;

    assign window    = g_shift[0].stage;
    assign on_chip   = (sel_sample == sel_odd_delay);
    assign one_later = sel_odd_delay && !sel_sample;

    assign lane_taps[4*ENTRY-1:0]       = one_later ? window[5*ENTRY-1:ENTRY] : window[4*ENTRY-1:0];
    assign lane_taps[5*ENTRY-1:4*ENTRY] = window[5*ENTRY-1:4*ENTRY];
    assign lane_taps[9*ENTRY-1:5*ENTRY] = (on_chip || one_later) ? window[9*ENTRY-1:5*ENTRY] : window[8*ENTRY-1:4*ENTRY];
  end else begin : g_dual_taps
    assign lane_taps = g_shift[0].stage;
  end

  // Each epoch's weights become {w_d - w_c, w_d + w_c} after the user is chosen
  assign user_weights = weights[32 * sel_user +: 32];

  function automatic logic [19:0] weight_pair(input logic [15:0] pair);
    logic [9:0] weight_d;
    logic [9:0] weight_c;
    weight_d = {2'b00, pair[7:0]};
    weight_c = {2'b00, pair[15:8]};
    return {weight_d - weight_c, weight_d + weight_c};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid     <= '0;
      win_sample    <= 1'b0;
      win_user      <= '0;
      win_odd_delay <= 1'b0;
      win_e0        <= '0;
      win_e1        <= '0;
      win_taps      <= '0;
      win_weights   <= '0;
    end else begin
      win_valid     <= sel_valid;
      win_sample    <= sel_sample;
      win_user      <= sel_user;
      win_odd_delay <= sel_odd_delay;
      win_e0        <= sel_e0;
      win_e1        <= sel_e1;
      win_taps      <= lane_taps;
      win_weights   <= {weight_pair(user_weights[31:16]), weight_pair(user_weights[15:0])};
    end
  end

  // CHIP VALUES
  // A negative value is taken as its ones' complement, and the pulse sums
  // add the missing 1 for each negative tap, to keep an incrementer per tap
  // off the path through the pulse stage.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [3:0]  tap;
    logic [19:0] epoch_weights;
    logic [9:0]  weight_sum;
    logic [9:0]  weight_diff;
    logic [9:0]  mag_i;
    logic [9:0]  mag_q;

    assign tap           = win_taps[ENTRY * k +: ENTRY];
    assign epoch_weights = tap[E_MARKER] ? win_weights[39:20] : win_weights[19:0];
    assign weight_sum    = epoch_weights[9:0];
    assign weight_diff   = epoch_weights[19:10];
    assign mag_i         = tap[E_SWAP] ? weight_sum : weight_diff;
    assign mag_q         = tap[E_SWAP] ? weight_diff : weight_sum;

    assign neg_i[k]  = tap[E_NEG_I];
    assign neg_q[k]  = tap[E_NEG_Q];
    assign flip_i[k] = mag_i ^ {10{tap[E_NEG_I]}};
    assign flip_q[k] = mag_q ^ {10{tap[E_NEG_Q]}};
  end

  // PULSE SUMS
  // The sample with an even centre has it on tap 4, with coefficients 64,
  // -3, 3, -2, 2 from the centre out. The other one is centred between taps
  // 3 and 4 for an even delay, or 4 and 5 for an odd one, with 38, -11, 5,
  // -2. Values and pulses form one stage, so that a single multiplier lane
  // can take both samples of 12 fingers before the sums are read. The
  // rounding constant of the shift by 4 is added here.
  function automatic logic signed [13:0] pulse_even(input logic [9:0] v [TAPS], input logic [TAPS-1:0] n);
    logic signed [17:0] inner;
    logic signed [17:0] outer;
    logic signed [17:0] total;
    inner = 18'(signed'(v[2])) + 18'(signed'(v[6])) - 18'(signed'(v[3])) - 18'(signed'(v[5]))
            + 18'(n[2]) + 18'(n[6]) - 18'(n[3]) - 18'(n[5]);
    outer = 18'(signed'(v[0])) + 18'(signed'(v[8])) - 18'(signed'(v[1])) - 18'(signed'(v[7]))
            + 18'(n[0]) + 18'(n[8]) - 18'(n[1]) - 18'(n[7]);
    total = 18'sd64 * (18'(signed'(v[4])) + 18'(n[4])) + 18'sd3 * inner + 18'sd2 * outer + 18'sd8;
    return 14'(total >>> 4);
  endfunction

  function automatic logic signed [13:0] pulse_odd(input logic [9:0] v [TAPS], input logic [TAPS-1:0] n,
                                                   input logic shifted);
    logic signed [17:0] total;
    logic [9:0]         w [8];
    logic [7:0]         m;
    for (int j = 0; j < 8; j++) begin
      w[j] = shifted ? v[j + 1] : v[j];
      m[j] = shifted ? n[j + 1] : n[j];
    end
    total = 18'sd38 * (18'(signed'(w[3])) + 18'(signed'(w[4])))
            - 18'sd11 * (18'(signed'(w[2])) + 18'(signed'(w[5])))
            + 18'sd5 * (18'(signed'(w[1])) + 18'(signed'(w[6])))
            - 18'sd2 * (18'(signed'(w[0])) + 18'(signed'(w[7])))
            + 18'sd38 * (18'(m[3]) + 18'(m[4]))
            - 18'sd11 * (18'(m[2]) + 18'(m[5]))
            + 18'sd5 * (18'(m[1]) + 18'(m[6]))
            - 18'sd2 * (18'(m[0]) + 18'(m[7]))
            + 18'sd8;
    return 14'(total >>> 4);
  endfunction

  // With one lane a record needs one pulse, so a single sum per component
  // serves both kinds: the pairs around the centre are formed first, and
  // each coefficient is built from shifted pairs chosen by the kind. Terms
  // taken negative are ones' complements, and the missing 1s are added with
  // those of the negative taps.
  function automatic logic signed [13:0] pulse_any(input logic [9:0] v [TAPS], input logic [TAPS-1:0] n,
                                                   input logic centred);
    logic signed [17:0] pair [5];
    logic signed [17:0] fix;
    logic signed [17:0] total;
    pair[0] = '0;
    for (int j = 1; j < 5; j++) begin
      pair[j] = 18'(signed'(v[4 - j])) + 18'(signed'(v[4 + j]));
    end
    if (centred) begin
      fix = 18'sd2 * 18'(n[0]) - 18'sd2 * 18'(n[1]) + 18'sd3 * 18'(n[2]) - 18'sd3 * 18'(n[3]) + 18'sd64 * 18'(n[4])
            - 18'sd3 * 18'(n[5]) + 18'sd3 * 18'(n[6]) - 18'sd2 * 18'(n[7]) + 18'sd2 * 18'(n[8]) + 18'sd3;
    end else begin
      fix = -18'sd2 * 18'(n[0]) + 18'sd5 * 18'(n[1]) - 18'sd11 * 18'(n[2]) + 18'sd38 * 18'(n[3]) + 18'sd38 * 18'(n[5])
            - 18'sd11 * 18'(n[6]) + 18'sd5 * 18'(n[7]) - 18'sd2 * 18'(n[8]) + 18'sd2;
    end
    total = (centred ? ~(pair[1] <<< 2) : (pair[1] <<< 5))
            + (centred ? pair[1] : (pair[1] <<< 2))
            + (centred ? 18'sd0 : (pair[1] <<< 1))
            + (centred ? (pair[2] <<< 2) : ~(pair[2] <<< 4))
            + (centred ? ~pair[2] : (pair[2] <<< 2))
            + (centred ? 18'sd0 : pair[2])
            + (centred ? ~(pair[3] <<< 1) : (pair[3] <<< 2))
            + (centred ? 18'sd0 : pair[3])
            + (centred ? (pair[4] <<< 1) : ~(pair[4] <<< 1))
            + (centred ? (18'(signed'(v[4])) <<< 6) : 18'sd0)
            + fix + 18'sd8;
    return 14'(total >>> 4);
  endfunction

  // Sample s is centred on a chip when s equals the delay's parity
  if (LANES == 1) begin : g_single
    logic centred;

    assign centred = (win_sample == win_odd_delay);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shp_u_i <= '0;
        shp_u_q <= '0;
      end else begin
        shp_u_i <= pulse_any(flip_i, neg_i, centred);
        shp_u_q <= pulse_any(flip_q, neg_q, centred);
      end
    end
  end else begin : g_dual
    logic signed [13:0] pulse_even_i;
    logic signed [13:0] pulse_even_q;
    logic signed [13:0] pulse_odd_i;
    logic signed [13:0] pulse_odd_q;

    assign pulse_even_i = pulse_even(flip_i, neg_i);
    assign pulse_even_q = pulse_even(flip_q, neg_q);
    assign pulse_odd_i  = pulse_odd(flip_i, neg_i, win_odd_delay);
    assign pulse_odd_q  = pulse_odd(flip_q, neg_q, win_odd_delay);

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          shp_u_i[14 * l +: 14] <= '0;
          shp_u_q[14 * l +: 14] <= '0;
        end else if (1'(l) == win_odd_delay) begin
          shp_u_i[14 * l +: 14] <= pulse_even_i;
          shp_u_q[14 * l +: 14] <= pulse_even_q;
        end else begin
          shp_u_i[14 * l +: 14] <= pulse_odd_i;
          shp_u_q[14 * l +: 14] <= pulse_odd_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shp_valid  <= '0;
      shp_sample <= 1'b0;
      shp_user   <= '0;
      shp_e0     <= '0;
      shp_e1     <= '0;
    end else begin
      shp_valid  <= win_valid;
      shp_sample <= win_sample;
      shp_user   <= win_user;
      shp_e0     <= win_e0;
      shp_e1     <= win_e1;
    end
  end

endmodule
