// Respread-chip history of one user, 72 chips deep.
module regen_history #(
  parameter int USER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  hist_chip,
  input  logic [15:0]  hist_ref,
  input  logic [63:0]  set_cur,
  input  logic [63:0]  set_prev,
  input  logic [15:0]  switch_chip,
  input  logic         dec_d,
  input  logic         dec_c,
  input  logic [15:0]  code_rdata,
  output logic [6:0]   dec_didx,
  output logic [1:0]   dec_cidx,
  output logic [287:0] history,       // entry k (chip x + 4 - k) at [4k+3:4k]
  output logic [31:0]  weights        // {w_c 1, w_d 1, w_c 0, w_d 0} of the two set epochs
);

  localparam int DEPTH = 72;
  localparam logic [5:0] PREP_PHASE = 6'd32;

  // Entry bits
  localparam int E_MARKER = 0;
  localparam int E_SWAP   = 1;
  localparam int E_NEG_I  = 2;
  localparam int E_NEG_Q  = 3;

  logic        prep;
  logic        take;
  logic        history_clk;

  logic [15:0] user_chip;

  // Only enable, SF and weights of the set are used, the switch chip is
  // found by equality, and the chip before is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] set_now;
  logic        use_cur;
  logic        use_cur_last;
  logic [63:0] set_last;
  logic [15:0] user_chip_last;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] sf_mask;

  logic        ent_valid;
  logic        ent_phase;     // bit 1 of the user chip, sign of cd(m)
  logic        ent_end_d;
  logic        ent_end_c;
  logic        ent_switch;
  logic        ent_d;
  logic        ent_c;
  logic [15:0] ent_weights;   // {w_c, w_d}, zero for a disabled set

  logic        code_sr;
  logic        code_si;
  logic        chip_a;
  logic        marker;
  logic [3:0]  entry;

  logic        epoch;         // marker of the newest entry
  logic [15:0] epoch_weights [2];

  // PHASE STROBES
  // The entry is prepared at phase 32 and taken at phase 33, when the
  // scrambling word asked for at phase 31 is on the bus.
  assign prep = seq_run && (seq_phase == PREP_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= prep;
    end
  end

  // SET OF THE ENTERING CHIP
  user_timing u_timing (
    .chip           (hist_chip),
    .ref_count      (hist_ref),
    .set_cur        (set_cur),
    .set_prev       (set_prev),
    .switch_chip    (switch_chip),
    .use_cur        (use_cur),
    .set_now        (set_now),
    .user_chip      (user_chip),
    .use_cur_last   (use_cur_last),
    .set_last       (set_last),
    .user_chip_last (user_chip_last)
  );

  assign sf_mask  = ~(16'hFFFF << ({1'b0, set_now[3:1]} + 4'd2));

  // ENTRY PREPARATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_valid   <= 1'b0;
      ent_phase   <= 1'b0;
      ent_end_d   <= 1'b0;
      ent_end_c   <= 1'b0;
      ent_switch  <= 1'b0;
      ent_d       <= 1'b0;
      ent_c       <= 1'b0;
      ent_weights <= '0;
    end else if (prep) begin
      ent_valid   <= set_now[0];
      ent_phase   <= user_chip[1];
      ent_end_d   <= (user_chip & sf_mask) == sf_mask;
      ent_end_c   <= user_chip[7:0] == 8'hFF;
      ent_switch  <= hist_chip == switch_chip;
      ent_d       <= dec_d;
      ent_c       <= dec_c;
      ent_weights <= set_now[0] ? set_now[51:36] : 16'd0;
    end
  end

  // ENTRY
  // An entry keeps the signs of its chip value and whether I takes the sum
  // or the difference of the weights; Q then takes the other one. A disabled
  // set has zero weights, which makes its chips 0.
  assign code_sr = code_rdata[8 * hist_chip[0] + 2 * USER];
  assign code_si = code_rdata[8 * hist_chip[0] + 2 * USER + 1];
  assign chip_a  = ent_d ^ ent_phase;
  assign marker  = epoch ^ ent_switch;

  assign entry[E_MARKER] = marker;
  assign entry[E_SWAP]   = chip_a ^ code_sr ^ ent_c ^ code_si;
  assign entry[E_NEG_I]  = chip_a ^ code_sr;
  assign entry[E_NEG_Q]  = chip_a ^ code_si;

  // SET EPOCHS
  // The epoch toggles at the first chip of every new set, so the two weight
  // pairs cover the one set change that can lie inside the history. All
  // chips of an epoch share their set, so the pair is loaded at every entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_weights[0] <= '0;
      epoch_weights[1] <= '0;
    end else if (take) begin
      epoch_weights[marker] <= ent_weights;
    end
  end

  assign weights = {epoch_weights[1], epoch_weights[0]};
  assign epoch   = history[E_MARKER];

  // SYMBOL COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_didx <= '0;
      dec_cidx <= '0;
    end else if (take && ent_valid) begin
      dec_didx <= dec_didx + {6'd0, ent_end_d};
      dec_cidx <= dec_cidx + {1'b0, ent_end_c};
    end
  end

  // HISTORY
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[4 * DEPTH - 5:0], entry};
    end
  end

endmodule
