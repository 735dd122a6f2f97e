// Carrier extractor: wideband pins, NCO, mixer, decimator and chip word packing.
module carrier_extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wb_valid,
  input  logic [15:0] wb_ant0_i,
  input  logic [15:0] wb_ant0_q,
  input  logic [15:0] wb_ant1_i,
  input  logic [15:0] wb_ant1_q,

  input  logic [31:0] nco_freq,
  input  logic [4:0]  ext_shift,

  output logic        seq_start,
  output logic        chip_valid,
  output logic [31:0] chip_word0,
  output logic [31:0] chip_word1
);

  // Period 0 starts 16 cycles after the pin cycle of sample 7, and the start
  // pulse comes one cycle before that. The count runs from the cycle in which
  // sample 7 stands in the pin registers.
  localparam logic [3:0] START_WAIT = 4'd13;

  // Cycles from sample 7 of a chip in the pin registers to its complete word
  localparam int CHIP_LATENCY = 10;

  logic        pin_valid;
  logic [15:0] pin_ant0_i;
  logic [15:0] pin_ant0_q;
  logic [15:0] pin_ant1_i;
  logic [15:0] pin_ant1_q;

  logic [2:0]  sample_index;
  logic        waiting_chip0;
  logic [3:0]  start_wait;
  logic [4:0]  out_shift;
  logic [CHIP_LATENCY-1:0] chip_end;

  logic signed [7:0]  cos_value;
  logic signed [7:0]  sin_value;

  logic               mix_valid;
  logic [1:0]         mix_stream;
  logic [2:0]         mix_tag;
  logic signed [15:0] mix_value;

  logic               fir_valid;
  logic [1:0]         fir_stream;
  logic               fir_half;
  logic signed [26:0] fir_value;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      pin_ant0_i <= 16'd0;
      pin_ant0_q <= 16'd0;
      pin_ant1_i <= 16'd0;
      pin_ant1_q <= 16'd0;
    end else begin
      pin_valid  <= wb_valid;
      pin_ant0_i <= wb_ant0_i;
      pin_ant0_q <= wb_ant0_q;
      pin_ant1_i <= wb_ant1_i;
      pin_ant1_q <= wb_ant1_q;
    end
  end

  // SAMPLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 3'd0;
    end else if (pin_valid) begin
      sample_index <= sample_index + 3'd1;
    end
  end

  // SEQUENCER START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_chip0 <= 1'b1;
      start_wait    <= 4'd0;
      seq_start     <= 1'b0;
    end else begin
      if (waiting_chip0 && pin_valid && (sample_index == 3'd7)) begin
        waiting_chip0 <= 1'b0;
        start_wait    <= START_WAIT;
      end else if (start_wait != 4'd0) begin
        start_wait <= start_wait - 4'd1;
      end
      seq_start <= (start_wait == 4'd1);
    end
  end

  // CHIP COUNT
  // The chip strobe follows the sample count rather than the datapath, so
  // samples closer than four cycles, which the datapath cannot take, still
  // count one chip per eight samples and reach the input buffer's overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_end <= '0;
    end else begin
      chip_end <= {chip_end[CHIP_LATENCY-2:0], pin_valid && (sample_index == 3'd7)};
    end
  end

  assign chip_valid = chip_end[CHIP_LATENCY-1];

  // OUTPUT SHIFT
  // Taken with the last sample of each output, so a new value acts from the
  // next wideband sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= 5'd0;
    end else if (pin_valid && (sample_index[1:0] == 2'd3)) begin
      out_shift <= ext_shift;
    end
  end

  // DATAPATH
  carrier_nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (pin_valid),
    .nco_freq     (nco_freq),
    .cos_value    (cos_value),
    .sin_value    (sin_value)
  );

  carrier_mixer u_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (pin_valid),
    .sample_tag   (sample_index),
    .ant0_i       (pin_ant0_i),
    .ant0_q       (pin_ant0_q),
    .ant1_i       (pin_ant1_i),
    .ant1_q       (pin_ant1_q),
    .cos_value    (cos_value),
    .sin_value    (sin_value),
    .mix_valid    (mix_valid),
    .mix_stream   (mix_stream),
    .mix_tag      (mix_tag),
    .mix_value    (mix_value)
  );

  carrier_decimator u_decimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_stream (mix_stream),
    .mix_tag    (mix_tag),
    .mix_value  (mix_value),
    .fir_valid  (fir_valid),
    .fir_stream (fir_stream),
    .fir_half   (fir_half),
    .fir_value  (fir_value)
  );

  carrier_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .fir_valid  (fir_valid),
    .fir_stream (fir_stream),
    .fir_half   (fir_half),
    .fir_value  (fir_value),
    .out_shift  (out_shift),
    .chip_word0 (chip_word0),
    .chip_word1 (chip_word1)
  );

endmodule
