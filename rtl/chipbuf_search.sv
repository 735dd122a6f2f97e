// Searcher stream: one residual read per chip and the two words it returns.
module chipbuf_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_run,
  input  logic [15:0] seq_period,
  input  logic [15:0] ref_srch,
  input  logic        read_phase,
  input  logic [31:0] res_rdata0,
  input  logic [31:0] res_rdata1,
  output logic        read_req,
  output logic [8:0]  read_chip,
  output logic        srch_word_valid,
  output logic        srch_word_ant,
  output logic        srch_word_sof,
  output logic [31:0] srch_word_data
);

  localparam logic [15:0] SEARCH_AGE = 16'd452;

  // Only the window position of the chip is needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] search_chip;
  /* verilator lint_on UNUSEDSIGNAL */

  logic stream_on;
  logic read_wait;
  logic word0_phase;
  logic word1_phase;
  logic frame_start;

  // CHIP OF THE PERIOD
  // The stream opens in the period whose searcher chip is 0 and stays open,
  // so the wrap of the 16-bit period count does not close it again.
  assign search_chip = seq_period - SEARCH_AGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_on   <= 1'b0;
      read_chip   <= 9'd0;
      frame_start <= 1'b0;
    end else begin
      if (seq_run && (seq_period == SEARCH_AGE)) begin
        stream_on <= 1'b1;
      end
      read_chip <= search_chip[8:0];
      if (read_req) begin
        frame_start <= (ref_srch == 16'd0);
      end
    end
  end

  assign read_req = read_phase && stream_on;

  // STREAM WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait   <= 1'b0;
      word0_phase <= 1'b0;
      word1_phase <= 1'b0;
    end else begin
      read_wait   <= read_req;
      word0_phase <= read_wait;
      word1_phase <= word0_phase;
    end
  end

  // The next residual read is the regenerator's at phase 26, so the read bus
  // still holds antenna 1's word in the cycle after the data arrives.
  assign srch_word_valid = word0_phase || word1_phase;
  assign srch_word_ant   = word1_phase;
  assign srch_word_sof   = frame_start && srch_word_valid;
  assign srch_word_data  = word1_phase ? res_rdata1 : res_rdata0;

endmodule
