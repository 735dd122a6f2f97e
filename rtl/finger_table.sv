// Finger table: pending assignments, present and previous versions, staged estimates.
module finger_table #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       seq_run,
  input  logic [5:0]                 seq_phase,

  input  logic                       fa_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                fa_data,        // bits 31:15 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0]                chip_next,      // stage-one chip of the next period, from phase 1
  input  logic [3:0]                 boundary_next,  // slot boundary of each user at chip_next, from phase 32

  input  logic                       est_we,
  input  logic [4:0]                 est_finger,
  input  logic [31:0]                est_value,

  output logic                       fetch_valid,    // finger f in phase f - 2
  output logic [10:0]                fetch_cur,      // versions without their estimates
  output logic [10:0]                fetch_prev,
  output logic [15:0]                fetch_start,
  output logic [15:0]                fetch_prev_start,
  output logic                       fetch_check,    // prev is live and holds an assigned version
  output logic                       hold_valid,     // finger f in phase f - 1

  output logic                       bus_valid,
  output logic [4:0]                 bus_finger,
  output logic [42:0]                bus_cur,
  output logic [42:0]                bus_prev,
  output logic [15:0]                bus_start,
  output logic [15:0]                bus_prev_start
);

  // Versions for stage one's chip n1 are made in phase 32 of the period
  // before, so that the first finger fetch (phase 33) already sees them.
  // Both stages and the finger bus take every finger from that one fetch. A word that reaches the table in the
  // decision cycle itself (pins in phase 30) is passed straight to it, so
  // words up to phase 32 here are considered from the next period on.
  function automatic int index_bits(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int          INDEX_BITS    = index_bits(NUM_FINGERS);
  localparam int          SLOTS         = 1 << INDEX_BITS;
  localparam logic [5:0]  DECIDE_PHASE  = 6'd32;
  localparam logic [5:0]  LAST_INDEX    = 6'd35;
  localparam logic [5:0]  FIRST_INDEX   = 6'd3;     // finger fetched in phase 0
  localparam logic [15:0] SETTLE_CHIPS  = 16'd512;

  logic                   decide_q;

  logic [NUM_FINGERS-1:0] pend_valid;
  logic [NUM_FINGERS-1:0] pend_enable;
  logic [1:0]             pend_user  [NUM_FINGERS];
  logic [6:0]             pend_delay [NUM_FINGERS];

  logic [42:0]            cur        [NUM_FINGERS];
  logic [42:0]            prev       [NUM_FINGERS];
  logic [15:0]            start      [NUM_FINGERS];
  logic [15:0]            prev_start [NUM_FINGERS];
  logic [NUM_FINGERS-1:0] settled;
  logic [NUM_FINGERS-1:0] settle_q;    // settles at the next decision
  logic [NUM_FINGERS-1:0] cur_made;    // for the two-versions check
  logic [NUM_FINGERS-1:0] prev_made;

  logic [NUM_FINGERS-1:0] staged_valid;

  logic       fa_hit_any;
  logic [4:0] fa_finger;

  assign fa_finger  = fa_data[4:0];
  assign fa_hit_any = fa_valid && (fa_finger < 5'(NUM_FINGERS));

  // DECISION PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_q <= 1'b0;
    end else begin
      decide_q <= seq_run && (seq_phase == DECIDE_PHASE - 6'd1);
    end
  end

  // FINGERS
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    logic        settle_now;
    logic        settled_now;
    logic [1:0]  cur_user;
    logic        cur_enable;
    logic [1:0]  relevant_user;
    logic        word_valid;
    logic        word_enable;
    logic [1:0]  word_user;
    logic [6:0]  word_delay;
    logic        take_assign;
    logic        take_estimate;
    logic        fa_hit;
    logic        est_hit;
    logic [42:0] made;

    assign cur_user   = cur[f][1:0];
    assign cur_enable = cur[f][9];
    assign fa_hit     = fa_hit_any && (fa_finger == 5'(f));
    assign est_hit    = est_we && (est_finger == 5'(f));

    assign settle_now  = settle_q[f];
    assign settled_now = settled[f] || settle_now;

    // VERSION RULES
    // The newest word replaces the pending one
    assign word_valid    = pend_valid[f] || fa_hit;
    assign word_enable   = fa_hit ? fa_data[5]    : pend_enable[f];
    assign word_user     = fa_hit ? fa_data[7:6]  : pend_user[f];
    assign word_delay    = fa_hit ? fa_data[14:8] : pend_delay[f];
    assign relevant_user = cur_enable ? cur_user : word_user;

    // Rule 1 takes a pending assignment, rule 2 only a finger with none pending
    assign take_assign   = decide_q && settled_now && word_valid && boundary_next[relevant_user];
    assign take_estimate = decide_q && settled_now && !word_valid && cur_enable
                           && staged_valid[f] && boundary_next[cur_user];

    always_comb begin
      if (take_assign) begin
        made = {32'd0, 1'b0, word_enable, word_delay, word_user};
      end else begin
        made = {prev[f][42:11], 1'b1, 1'b1, cur[f][8:0]};
      end
    end

    // PENDING ASSIGNMENT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_valid[f]  <= 1'b0;
        pend_enable[f] <= 1'b0;
        pend_user[f]   <= 2'd0;
        pend_delay[f]  <= 7'd0;
      end else if (take_assign) begin
        pend_valid[f]  <= 1'b0;
      end else if (fa_hit) begin
        pend_valid[f]  <= 1'b1;
        pend_enable[f] <= fa_data[5];
        pend_user[f]   <= fa_data[7:6];
        pend_delay[f]  <= fa_data[14:8];
      end
    end

    // VERSIONS
    // A settled finger's previous version is its present one, so the fetch
    // reads cur for both and prev holds the staged estimate instead. An
    // estimate needs a whole pilot field counted under the present version,
    // which ends at least 1536 chips after the version began.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cur[f]        <= '0;
        prev[f]       <= '0;
        start[f]      <= '0;
        prev_start[f] <= '0;
        settled[f]    <= 1'b1;
        cur_made[f]   <= 1'b0;
        prev_made[f]  <= 1'b0;
      end else if (take_assign || take_estimate) begin
        cur[f]        <= made;
        prev[f]       <= cur[f];
        start[f]      <= chip_next;
        prev_start[f] <= start[f];
        settled[f]    <= 1'b0;
        cur_made[f]   <= 1'b1;
        prev_made[f]  <= cur_made[f];
      end else begin
        if (decide_q && settle_now) begin
          prev_start[f] <= start[f];
          settled[f]    <= 1'b1;
          prev_made[f]  <= cur_made[f];
        end
        if (est_hit) begin
          prev[f][42:11] <= est_value;
        end
      end
    end

    // STAGED ESTIMATE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_valid[f] <= 1'b0;
      end else if (take_assign || take_estimate) begin
        staged_valid[f] <= 1'b0;
      end else if (est_hit) begin
        staged_valid[f] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      assert ((est_hit && !settled[f] && !(decide_q && settle_now)) !== 1'b1)
        else $error("finger_table: estimate for finger %0d before its version settled", f);
    end

  end

  // Estimates are written well before the decision phase.
  always_ff @(posedge clk) begin
    assert ((est_we && decide_q) !== 1'b1) else $error("finger_table: estimate written in the decision phase");
  end

  // FINGER FETCH
  // Finger f is fetched in phase f - 3 and held in phase f - 2.
  logic [5:0]            index;
  logic                  fetch;
  logic [INDEX_BITS-1:0] pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= FIRST_INDEX;
    end else if (seq_run) begin
      index <= (index == LAST_INDEX) ? 6'd0 : index + 6'd1;
    end
  end

  assign fetch = seq_run && (index < 6'(NUM_FINGERS));
  assign pick  = index[INDEX_BITS-1:0];

  // The fetch reads copies that entries past the last finger fill with 0,
  // so that every index between fetches reads a defined value.
  logic [42:0]      read_cur        [SLOTS];
  logic [42:0]      read_prev       [SLOTS];
  logic [15:0]      read_start      [SLOTS];
  logic [15:0]      read_prev_start [SLOTS];
  logic [SLOTS-1:0] read_settled;
  logic [SLOTS-1:0] read_prev_made;

  for (genvar f = 0; f < SLOTS; f++) begin : g_read
    if (f < NUM_FINGERS) begin : g_finger
      assign read_cur[f]        = cur[f];
      assign read_prev[f]       = prev[f];
      assign read_start[f]      = start[f];
      assign read_prev_start[f] = prev_start[f];
    end else begin : g_spare
      assign read_cur[f]        = '0;
      assign read_prev[f]       = '0;
      assign read_start[f]      = '0;
      assign read_prev_start[f] = '0;
    end
  end

  assign read_settled   = SLOTS'(settled);
  assign read_prev_made = SLOTS'(prev_made);

  logic [4:0] fetch_finger;
  logic       fetch_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid      <= 1'b0;
      fetch_finger     <= 5'd0;
      fetch_cur        <= '0;
      fetch_prev       <= '0;
      fetch_start      <= '0;
      fetch_prev_start <= '0;
      fetch_check      <= 1'b0;
      fetch_settled    <= 1'b0;
    end else begin
      fetch_valid      <= fetch;
      fetch_finger     <= index[4:0];
      fetch_cur        <= read_cur[pick][10:0];
      fetch_prev       <= read_settled[pick] ? read_cur[pick][10:0] : read_prev[pick][10:0];
      fetch_settled    <= read_settled[pick];
      fetch_start      <= read_start[pick];
      fetch_prev_start <= read_prev_start[pick];
      fetch_check      <= !read_settled[pick] && read_prev_made[pick];
    end
  end

  // SETTLE TEST
  // Start and settled change only in the decision phase, and every finger
  // is fetched once between two decisions, so one comparison at the fetch
  // serves them all. It uses the stage-one chip of the next decision, which
  // is chip_next + 1 until the sequencer moves in phase 0.
  logic        settle_early;
  logic [15:0] settle_chip;
  logic        settle_hit;

  assign settle_early = (seq_phase > DECIDE_PHASE) || (seq_phase == 6'd0);
  assign settle_chip  = chip_next + {15'd0, settle_early} - SETTLE_CHIPS;
  assign settle_hit   = !read_settled[pick] && (read_start[pick] == settle_chip);

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_settle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settle_q[f] <= 1'b0;
      end else if (fetch && (pick == INDEX_BITS'(f))) begin
        settle_q[f] <= settle_hit;
      end
    end

    // The flag a fetch leaves is the age test at the decision itself.
    always_ff @(posedge clk) begin
      assert ((decide_q && (settle_q[f] != (!settled[f] && (16'(chip_next - start[f]) == SETTLE_CHIPS)))) !== 1'b1)
        else $error("finger_table: settle flag of finger %0d differs from its age", f);
    end
  end

  // FINGER BUS
  // The fetch reaches the bus two cycles later, finger f in phase f. The
  // estimates are not needed before the bus, so they are selected a second
  // time in phase f - 1, after the same decision as the fetch.
  logic [4:0]  hold_finger;
  logic [10:0] hold_cur;
  logic [10:0] hold_prev;
  logic [15:0] hold_start;
  logic [15:0] hold_prev_start;
  logic        hold_settled;
  logic [INDEX_BITS-1:0] hold_pick;

  assign hold_pick = hold_finger[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid      <= 1'b0;
      hold_finger     <= 5'd0;
      hold_cur        <= '0;
      hold_prev       <= '0;
      hold_start      <= '0;
      hold_prev_start <= '0;
      hold_settled    <= 1'b0;
      bus_valid       <= 1'b0;
      bus_finger      <= 5'd0;
      bus_cur         <= '0;
      bus_prev        <= '0;
      bus_start       <= '0;
      bus_prev_start  <= '0;
    end else begin
      hold_valid      <= fetch_valid;
      hold_finger     <= fetch_finger;
      hold_cur        <= fetch_cur;
      hold_prev       <= fetch_prev;
      hold_start      <= fetch_start;
      hold_prev_start <= fetch_prev_start;
      hold_settled    <= fetch_settled;
      bus_valid       <= hold_valid;
      bus_finger      <= hold_finger;
      bus_cur         <= {read_cur[hold_pick][42:11], hold_cur};
      bus_prev        <= {hold_settled ? read_cur[hold_pick][42:11] : read_prev[hold_pick][42:11], hold_prev};
      bus_start       <= hold_start;
      bus_prev_start  <= hold_prev_start;
    end
  end

endmodule
