// Complex mixer shared by both antennas, one output component per cycle.
module carrier_mixer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sample_valid,
  input  logic [2:0]          sample_tag,
  input  logic [15:0]         ant0_i,
  input  logic [15:0]         ant0_q,
  input  logic [15:0]         ant1_i,
  input  logic [15:0]         ant1_q,
  input  logic signed [7:0]   cos_value,
  input  logic signed [7:0]   sin_value,
  output logic                mix_valid,
  output logic [1:0]          mix_stream,
  output logic [2:0]          mix_tag,
  output logic signed [15:0]  mix_value
);

  // Streams in order: antenna 0 I and Q, antenna 1 I and Q. Stream j takes
  // cos_value times cos_operand[j] and sin_value times sin_operand[j].
  logic signed [15:0] cos_operand [4];
  logic signed [15:0] sin_operand [4];
  logic               mul_valid;
  logic [1:0]         mul_stream;
  logic [2:0]         mul_tag;

  logic               prod_valid;
  logic [1:0]         prod_stream;
  logic [2:0]         prod_tag;
  logic signed [22:0] prod_cos;
  logic signed [22:0] prod_sin;

  logic signed [16:0] rounded;

  // The low seven bits of the sum are rounded away
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // OPERAND SHIFT REGISTERS
  // Loading the operands in stream order keeps any select out of the
  // multiplier inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        cos_operand[j] <= 16'sd0;
        sin_operand[j] <= 16'sd0;
      end
    end else if (sample_valid) begin
      cos_operand[0] <= ant0_i;
      cos_operand[1] <= ant0_q;
      cos_operand[2] <= ant1_i;
      cos_operand[3] <= ant1_q;
      sin_operand[0] <= ant0_q;
      sin_operand[1] <= ant0_i;
      sin_operand[2] <= ant1_q;
      sin_operand[3] <= ant1_i;
    end else begin
      for (int j = 0; j < 3; j++) begin
        cos_operand[j] <= cos_operand[j + 1];
        sin_operand[j] <= sin_operand[j + 1];
      end
    end
  end

  // STREAM COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid  <= 1'b0;
      mul_stream <= 2'd0;
      mul_tag    <= 3'd0;
    end else if (sample_valid) begin
      mul_valid  <= 1'b1;
      mul_stream <= 2'd0;
      mul_tag    <= sample_tag;
    end else if (mul_valid) begin
      if (mul_stream == 2'd3) begin
        mul_valid <= 1'b0;
      end
      mul_stream <= mul_stream + 2'd1;
    end
  end

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid  <= 1'b0;
      prod_stream <= 2'd0;
      prod_tag    <= 3'd0;
      prod_cos    <= 23'sd0;
      prod_sin    <= 23'sd0;
    end else begin
      prod_valid  <= mul_valid;
      prod_stream <= mul_stream;
      prod_tag    <= mul_tag;
      prod_cos    <= cos_operand[0] * cos_value;
      prod_sin    <= sin_operand[0] * sin_value;
    end
  end

  // SUM, ROUNDING AND SATURATION
  assign sum     = prod_stream[0] ? (prod_cos - prod_sin + 24'sd64) : (prod_cos + prod_sin + 24'sd64);
  assign rounded = sum[23:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid  <= 1'b0;
      mix_stream <= 2'd0;
      mix_tag    <= 3'd0;
      mix_value  <= 16'sd0;
    end else begin
      mix_valid  <= prod_valid;
      mix_stream <= prod_stream;
      mix_tag    <= prod_tag;
      if (rounded > 17'sd32767) begin
        mix_value <= 16'sh7fff;
      end else if (rounded < -17'sd32768) begin
        mix_value <= 16'sh8000;
      end else begin
        mix_value <= rounded[15:0];
      end
    end
  end

endmodule
