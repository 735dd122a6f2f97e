// Raw, residual and scrambling windows with their fixed access schedule.
module chip_buffers #(
  parameter int NUM_FINGERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chip_valid,
  input  logic [31:0]  chip_word0,
  input  logic [31:0]  chip_word1,
  output logic         wb_overflow_pulse,

  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  seq_period,
  input  logic [15:0]  ref_gen,
  input  logic [15:0]  ref_srch,

  input  logic [255:0] user_cur,
  input  logic [255:0] user_prev,
  input  logic [63:0]  user_switch,

  // Requests address a window by the chip's position in it, so the upper
  // chip bits of most requests are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s1_rd_req,
  input  logic [15:0]  s1_rd_chip,
  output logic [31:0]  raw_rdata0,
  output logic [31:0]  raw_rdata1,

  input  logic         s2_rd_req,
  input  logic [15:0]  s2_rd_chip,
  input  logic         regen_rd_req,
  input  logic [15:0]  regen_rd_chip,
  input  logic         regen_wr_req,
  input  logic [15:0]  regen_wr_chip,
  input  logic [31:0]  regen_wr_data0,
  input  logic [31:0]  regen_wr_data1,
  output logic [31:0]  res_rdata0,
  output logic [31:0]  res_rdata1,

  input  logic         s1_code_req,
  input  logic [15:0]  s1_code_chip,
  input  logic         s2_code_req,
  input  logic [15:0]  s2_code_chip,
  input  logic         hist_code_req,
  input  logic [15:0]  hist_code_chip,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  code_rdata,

  output logic         srch_word_valid,
  output logic         srch_word_ant,
  output logic         srch_word_sof,
  output logic [31:0]  srch_word_data
);

  localparam logic [15:0] GEN_AGE = 16'd8;

  // Phases of the window schedule
  localparam logic [5:0] PHASE_TAKE       = 6'd8;
  localparam logic [5:0] PHASE_MAKE       = 6'd9;
  localparam logic [5:0] PHASE_CODE_WRITE = 6'd20;
  localparam logic [5:0] PHASE_SEARCH     = 6'd22;
  localparam logic [5:0] PHASE_SLOT_A     = 6'd24;
  localparam logic [5:0] PHASE_REGEN_RD   = 6'd26;
  localparam logic [5:0] PHASE_REGEN_WR   = 6'd30;
  localparam logic [5:0] PHASE_HIST_CODE  = 6'd31;
  localparam logic [5:0] PHASE_S2_CODE    = 6'd32;
  localparam logic [5:0] PHASE_SLOT_B     = 6'd33;
  localparam logic [5:0] PHASE_S1_CODE    = 6'd34;

  logic [15:0] gen_chip;
  logic [15:0] last_written;

  logic        take_phase;
  logic        make_phase;
  logic        code_write_phase;
  logic        search_phase;
  logic        write_slot;

  logic        buf_write;
  logic [8:0]  buf_chip;
  logic [31:0] buf_word0;
  logic [31:0] buf_word1;

  logic        srch_read;
  logic [8:0]  srch_chip;

  logic [3:0]  code_sr;
  logic [3:0]  code_si;
  logic [7:0]  code_even;
  logic        code_write;
  logic [7:0]  code_addr;
  logic [15:0] code_word;

  logic        raw_access;
  logic [8:0]  raw_chip;
  logic [1:0]  raw_men;
  logic        res_read;
  logic        res_write;
  logic        res_access;
  logic [8:0]  res_chip;
  logic [1:0]  res_men;
  logic [31:0] res_din0;
  logic [31:0] res_din1;
  logic        code_read;
  logic        code_access;
  logic [7:0]  code_access_addr;

  // Banks in order: antenna 0 even, antenna 0 odd, antenna 1 even, antenna 1 odd
  logic [31:0] raw_dout   [4];
  logic [31:0] res_dout   [4];
  logic [31:0] raw_dout_q [4];
  logic [31:0] res_dout_q [4];
  logic [15:0] code_dout;

  logic        raw_odd_issued;
  logic        res_odd_issued;
  logic [3:0]  raw_odd_sel;
  logic [3:0]  res_odd_sel;

  logic        regen_written;
  logic [4:0]  res_requests;
  logic [3:0]  code_requests;

  // PHASE DECODES
  // Each decode is registered from the phase before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_phase       <= 1'b0;
      make_phase       <= 1'b0;
      code_write_phase <= 1'b0;
      search_phase     <= 1'b0;
      write_slot       <= 1'b0;
    end else begin
      take_phase       <= seq_run && (seq_phase == PHASE_TAKE - 6'd1);
      make_phase       <= seq_run && (seq_phase == PHASE_MAKE - 6'd1);
      code_write_phase <= seq_run && (seq_phase == PHASE_CODE_WRITE - 6'd1);
      search_phase     <= seq_run && (seq_phase == PHASE_SEARCH - 6'd1);
      write_slot       <= seq_run && ((seq_phase == PHASE_SLOT_A - 6'd1) || (seq_phase == PHASE_SLOT_B - 6'd1));
    end
  end

  // INPUT BUFFER
  chipbuf_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip_valid     (chip_valid),
    .chip_word0     (chip_word0),
    .chip_word1     (chip_word1),
    .write_slot     (write_slot),
    .write_req      (buf_write),
    .write_chip     (buf_chip),
    .write_word0    (buf_word0),
    .write_word1    (buf_word1),
    .overflow_pulse (wb_overflow_pulse)
  );

  // LONG-CODE GENERATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_chip <= 16'd0;
    end else begin
      gen_chip <= seq_period - GEN_AGE;
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_user
    long_code_gen u_long_code (
      .clk         (clk),
      .rst_n       (rst_n),
      .take_chip   (take_phase),
      .make_chip   (make_phase),
      .chip        (gen_chip),
      .ref_count   (ref_gen),
      .set_cur     (user_cur[64 * u +: 64]),
      .set_prev    (user_prev[64 * u +: 64]),
      .switch_chip (user_switch[16 * u +: 16]),
      .code_sr     (code_sr[u]),
      .code_si     (code_si[u])
    );
  end

  // SCRAMBLING WORDS
  // The even chip of a pair waits a period for its odd partner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_even <= 8'd0;
      code_write <= 1'b0;
      code_addr <= 8'd0;
    end else begin
      if (code_write_phase && !gen_chip[0]) begin
        code_even <= {code_si[3], code_sr[3], code_si[2], code_sr[2], code_si[1], code_sr[1], code_si[0], code_sr[0]};
      end
      code_write <= seq_run && (seq_phase == PHASE_CODE_WRITE - 6'd1) && gen_chip[0];
      code_addr  <= gen_chip[8:1];
    end
  end

  assign code_word = {code_si[3], code_sr[3], code_si[2], code_sr[2], code_si[1], code_sr[1], code_si[0], code_sr[0], code_even};

  // SEARCHER STREAM
  chipbuf_search u_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_run         (seq_run),
    .seq_period      (seq_period),
    .ref_srch        (ref_srch),
    .read_phase      (search_phase),
    .res_rdata0      (res_rdata0),
    .res_rdata1      (res_rdata1),
    .read_req        (srch_read),
    .read_chip       (srch_chip),
    .srch_word_valid (srch_word_valid),
    .srch_word_ant   (srch_word_ant),
    .srch_word_sof   (srch_word_sof),
    .srch_word_data  (srch_word_data)
  );

  // RAW WINDOW ACCESS
  // Requests come from registers at fixed phases, so at most one is high and
  // an AND-OR picks its chip. Chip bit 0 picks the bank, bits 8 to 1 the word.
  assign raw_access = s1_rd_req || buf_write;
  assign raw_chip   = ({9{s1_rd_req}} & s1_rd_chip[8:0])
                    | ({9{buf_write}} & buf_chip);
  assign raw_men    = {raw_access && raw_chip[0], raw_access && !raw_chip[0]};

  sram_256x32 u_raw0_even (
    .clk  (clk),
    .men  (raw_men[0]),
    .wen  (buf_write),
    .ren  (s1_rd_req),
    .addr (raw_chip[8:1]),
    .din  (buf_word0),
    .dout (raw_dout[0])
  );

  sram_256x32 u_raw0_odd (
    .clk  (clk),
    .men  (raw_men[1]),
    .wen  (buf_write),
    .ren  (s1_rd_req),
    .addr (raw_chip[8:1]),
    .din  (buf_word0),
    .dout (raw_dout[1])
  );

  sram_256x32 u_raw1_even (
    .clk  (clk),
    .men  (raw_men[0]),
    .wen  (buf_write),
    .ren  (s1_rd_req),
    .addr (raw_chip[8:1]),
    .din  (buf_word1),
    .dout (raw_dout[2])
  );

  sram_256x32 u_raw1_odd (
    .clk  (clk),
    .men  (raw_men[1]),
    .wen  (buf_write),
    .ren  (s1_rd_req),
    .addr (raw_chip[8:1]),
    .din  (buf_word1),
    .dout (raw_dout[3])
  );

  // RESIDUAL WINDOW ACCESS
  assign res_read   = s2_rd_req || srch_read || regen_rd_req;
  assign res_write  = buf_write || regen_wr_req;
  assign res_access = res_read || res_write;
  assign res_chip   = ({9{s2_rd_req}} & s2_rd_chip[8:0])
                    | ({9{srch_read}} & srch_chip)
                    | ({9{regen_rd_req}} & regen_rd_chip[8:0])
                    | ({9{regen_wr_req}} & regen_wr_chip[8:0])
                    | ({9{buf_write}} & buf_chip);
  assign res_men    = {res_access && res_chip[0], res_access && !res_chip[0]};
  assign res_din0   = regen_wr_req ? regen_wr_data0 : buf_word0;
  assign res_din1   = regen_wr_req ? regen_wr_data1 : buf_word1;

  sram_256x32 u_res0_even (
    .clk  (clk),
    .men  (res_men[0]),
    .wen  (res_write),
    .ren  (res_read),
    .addr (res_chip[8:1]),
    .din  (res_din0),
    .dout (res_dout[0])
  );

  sram_256x32 u_res0_odd (
    .clk  (clk),
    .men  (res_men[1]),
    .wen  (res_write),
    .ren  (res_read),
    .addr (res_chip[8:1]),
    .din  (res_din0),
    .dout (res_dout[1])
  );

  sram_256x32 u_res1_even (
    .clk  (clk),
    .men  (res_men[0]),
    .wen  (res_write),
    .ren  (res_read),
    .addr (res_chip[8:1]),
    .din  (res_din1),
    .dout (res_dout[2])
  );

  sram_256x32 u_res1_odd (
    .clk  (clk),
    .men  (res_men[1]),
    .wen  (res_write),
    .ren  (res_read),
    .addr (res_chip[8:1]),
    .din  (res_din1),
    .dout (res_dout[3])
  );

  // SCRAMBLING WINDOW ACCESS
  assign code_read        = s1_code_req || s2_code_req || hist_code_req;
  assign code_access      = code_read || code_write;
  assign code_access_addr = ({8{s1_code_req}} & s1_code_chip[8:1])
                          | ({8{s2_code_req}} & s2_code_chip[8:1])
                          | ({8{hist_code_req}} & hist_code_chip[8:1])
                          | ({8{code_write}} & code_addr);

  sram_256x16 u_code (
    .clk  (clk),
    .men  (code_access),
    .wen  (code_write),
    .ren  (code_read),
    .addr (code_access_addr),
    .din  (code_word),
    .dout (code_dout)
  );

  // READ DATA
  // Every DOUT lands in a flop first. The bank of the last read picks the
  // word two cycles after its request, and the bus then holds until the next
  // read. The picks are copied four times to keep their fanout low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        raw_dout_q[b] <= 32'd0;
        res_dout_q[b] <= 32'd0;
      end
      code_rdata     <= 16'd0;
      raw_odd_issued <= 1'b0;
      res_odd_issued <= 1'b0;
      raw_odd_sel    <= 4'd0;
      res_odd_sel    <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        raw_dout_q[b] <= raw_dout[b];
        res_dout_q[b] <= res_dout[b];
      end
      code_rdata <= code_dout;
      if (s1_rd_req) begin
        raw_odd_issued <= raw_chip[0];
      end
      if (res_read) begin
        res_odd_issued <= res_chip[0];
      end
      raw_odd_sel <= {4{raw_odd_issued}};
      res_odd_sel <= {4{res_odd_issued}};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign raw_rdata0[16 * h +: 16] = raw_odd_sel[h]     ? raw_dout_q[1][16 * h +: 16] : raw_dout_q[0][16 * h +: 16];
    assign raw_rdata1[16 * h +: 16] = raw_odd_sel[h + 2] ? raw_dout_q[3][16 * h +: 16] : raw_dout_q[2][16 * h +: 16];
    assign res_rdata0[16 * h +: 16] = res_odd_sel[h]     ? res_dout_q[1][16 * h +: 16] : res_dout_q[0][16 * h +: 16];
    assign res_rdata1[16 * h +: 16] = res_odd_sel[h + 2] ? res_dout_q[3][16 * h +: 16] : res_dout_q[2][16 * h +: 16];
  end

  // SCHEDULE AND DEADLINE CHECKS
  assign res_requests  = {s2_rd_req, srch_read, regen_rd_req, regen_wr_req, buf_write};
  assign code_requests = {s1_code_req, s2_code_req, hist_code_req, code_write};

  // Stage two must never read a residual word before the regenerator has
  // written it back. The check starts with the first write-back of a chip
  // of this run (index 0 or later).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_written <= 1'b0;
      last_written  <= 16'd0;
    end else begin
      if (regen_wr_req) begin
        last_written <= regen_wr_chip;
        if (!regen_wr_chip[15]) begin
          regen_written <= 1'b1;
        end
      end

      // Each check fails only on a known violation, so unknown values ahead
      // of the first reset in a four-state simulator report nothing.
      assert ((s2_rd_req && regen_written && (signed'(s2_rd_chip - last_written) > 16'sd0)) !== 1'b1)
        else $error("stage two reads residual chip %0d before its write-back (last written %0d)", s2_rd_chip, last_written);

      assert ((s1_rd_req && buf_write) !== 1'b1)
        else $error("raw window request in a chip write slot");
      assert (((res_requests & (res_requests - 5'd1)) != 5'd0) !== 1'b1)
        else $error("two residual window requests in one cycle");
      assert (((code_requests & (code_requests - 4'd1)) != 4'd0) !== 1'b1)
        else $error("two scrambling window requests in one cycle");

      assert (((s1_rd_req || s2_rd_req) && (seq_phase >= 6'(NUM_FINGERS))) !== 1'b1)
        else $error("finger read at phase %0d", seq_phase);
      assert ((regen_rd_req && (seq_phase != PHASE_REGEN_RD)) !== 1'b1)
        else $error("regenerator read at phase %0d", seq_phase);
      assert ((regen_wr_req && (seq_phase != PHASE_REGEN_WR)) !== 1'b1)
        else $error("regenerator write-back at phase %0d", seq_phase);
      assert ((hist_code_req && (seq_phase != PHASE_HIST_CODE)) !== 1'b1)
        else $error("history code read at phase %0d", seq_phase);
      assert ((s2_code_req && (seq_phase != PHASE_S2_CODE)) !== 1'b1)
        else $error("stage-two code read at phase %0d", seq_phase);
      assert ((s1_code_req && (seq_phase != PHASE_S1_CODE)) !== 1'b1)
        else $error("stage-one code read at phase %0d", seq_phase);
    end
  end

endmodule
