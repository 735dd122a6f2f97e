// Polyphase decimate-by-four FIR, shared by the four mixer streams.
module carrier_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               mix_valid,
  input  logic [1:0]         mix_stream,
  input  logic [2:0]         mix_tag,
  input  logic signed [15:0] mix_value,
  output logic               fir_valid,
  output logic [1:0]         fir_stream,
  output logic               fir_half,
  output logic signed [26:0] fir_value
);

  localparam logic signed [9:0] TAPS [16] = '{
    10'sd0, -10'sd4, -10'sd14, -10'sd18, 10'sd9, 10'sd85, 10'sd189, 10'sd265,
    10'sd265, 10'sd189, 10'sd85, 10'sd9, -10'sd18, -10'sd14, -10'sd4, 10'sd0
  };

  // Sample s = 4q + r feeds outputs q to q + 3, output q + k through tap
  // 4k + 3 - r. Sum k of a stream holds output q + k of its current block q.
  logic signed [24:0] tap_next [4];
  logic signed [24:0] tap_product [4];
  logic               tap_valid;
  logic [1:0]         tap_stream;
  logic [2:0]         tap_tag;
  logic               block_end;

  logic [107:0]       bank_read [4];
  logic [107:0]       bank_now;
  logic signed [26:0] sum [4];

  // TAP PRODUCTS
  for (genvar k = 0; k < 4; k++) begin : g_tap
    always_comb begin
      case (mix_tag[1:0])
        2'd0:    tap_next[k] = mix_value * TAPS[4 * k + 3];
        2'd1:    tap_next[k] = mix_value * TAPS[4 * k + 2];
        2'd2:    tap_next[k] = mix_value * TAPS[4 * k + 1];
        default: tap_next[k] = mix_value * TAPS[4 * k];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid  <= 1'b0;
      tap_stream <= 2'd0;
      tap_tag    <= 3'd0;
      for (int k = 0; k < 4; k++) begin
        tap_product[k] <= 25'sd0;
      end
    end else begin
      tap_valid  <= mix_valid;
      tap_stream <= mix_stream;
      tap_tag    <= mix_tag;
      for (int k = 0; k < 4; k++) begin
        tap_product[k] <= tap_next[k];
      end
    end
  end

  // RUNNING SUMS
  assign block_end = (tap_tag[1:0] == 2'd3);
  assign bank_now  = bank_read[tap_stream];

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign sum[k] = signed'(bank_now[27 * k +: 27]) + 27'(tap_product[k]);
  end

  // Each stream's sums are clocked only in its own cycle. At the end of a
  // block, sum 0 leaves as the output and the others move down by one.
  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic               gated_clk;
    logic               bank_enable;
    logic signed [26:0] bank [4];

    assign bank_enable = tap_valid && (tap_stream == 2'(j));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          bank[k] <= 27'sd0;
        end
      end else if (block_end) begin
        bank[0] <= sum[1];
        bank[1] <= sum[2];
        bank[2] <= sum[3];
        bank[3] <= 27'sd0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          bank[k] <= sum[k];
        end
      end
    end

    assign bank_read[j] = {bank[3], bank[2], bank[1], bank[0]};
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid  <= 1'b0;
      fir_stream <= 2'd0;
      fir_half   <= 1'b0;
      fir_value  <= 27'sd0;
    end else begin
      fir_valid <= tap_valid && block_end;
      if (tap_valid && block_end) begin
        fir_stream <= tap_stream;
        fir_half   <= tap_tag[2];
        fir_value  <= sum[0];
      end
    end
  end

endmodule
