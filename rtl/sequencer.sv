// Chip period sequencer with the reference frame counters of every pipeline age.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_start,
  output logic        seq_run,
  output logic [5:0]  seq_phase,
  output logic [15:0] seq_period,
  output logic [15:0] ref_gen,
  output logic [15:0] ref_s1,
  output logic [15:0] ref_hist,
  output logic [15:0] ref_s2,
  output logic [15:0] ref_srch
);

  localparam logic [5:0]  LAST_PHASE = 6'd35;
  localparam logic [15:0] FRAME_LAST = 16'd38399;

  // Reference counts of period 0, r(-age) = 38400 - age
  localparam logic [15:0] REF_GEN_START  = 16'd38392;
  localparam logic [15:0] REF_S1_START   = 16'd38334;
  localparam logic [15:0] REF_HIST_START = 16'd38052;
  localparam logic [15:0] REF_S2_START   = 16'd37950;
  localparam logic [15:0] REF_SRCH_START = 16'd37948;

  logic period_end;

  function automatic logic [15:0] frame_next(input logic [15:0] count);
    return (count == FRAME_LAST) ? 16'd0 : count + 16'd1;
  endfunction

  assign period_end = seq_run && (seq_phase == LAST_PHASE);

  // RUN FLAG
  // Phase and counters already hold their period-0 values, so the start
  // pulse only opens the run. A later pulse finds the run open and is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_run <= 1'b0;
    end else if (seq_start) begin
      seq_run <= 1'b1;
    end
  end

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_phase <= 6'd0;
    end else if (period_end) begin
      seq_phase <= 6'd0;
    end else if (seq_run) begin
      seq_phase <= seq_phase + 6'd1;
    end
  end

  // PERIOD AND REFERENCE COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_period <= 16'd0;
      ref_gen    <= REF_GEN_START;
      ref_s1     <= REF_S1_START;
      ref_hist   <= REF_HIST_START;
      ref_s2     <= REF_S2_START;
      ref_srch   <= REF_SRCH_START;
    end else if (period_end) begin
      seq_period <= seq_period + 16'd1;
      ref_gen    <= frame_next(ref_gen);
      ref_s1     <= frame_next(ref_s1);
      ref_hist   <= frame_next(ref_hist);
      ref_s2     <= frame_next(ref_s2);
      ref_srch   <= frame_next(ref_srch);
    end
  end

endmodule
