// Output shift, rounding and saturation of the decimator, packed into chip words.
module carrier_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fir_valid,
  input  logic [1:0]         fir_stream,
  input  logic               fir_half,
  input  logic signed [26:0] fir_value,
  input  logic [4:0]         out_shift,
  output logic [31:0]        chip_word0,
  output logic [31:0]        chip_word1
);

  // rsh(v, s) is computed as (floor(v / 2^(s-1)) + 1) >> 1, with v doubled
  // for s = 0, so the rounding add sits in the second stage.
  logic signed [27:0] fir_wide;
  logic               shift_valid;
  logic [1:0]         shift_stream;
  logic               shift_half;
  logic signed [27:0] shifted;

  logic signed [27:0] rounded;
  logic signed [7:0]  sample;
  logic [1:0]         byte_index;

  // FIRST STAGE
  assign fir_wide = {fir_value[26], fir_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid  <= 1'b0;
      shift_stream <= 2'd0;
      shift_half   <= 1'b0;
      shifted      <= 28'sd0;
    end else begin
      shift_valid <= fir_valid;
      if (fir_valid) begin
        shift_stream <= fir_stream;
        shift_half   <= fir_half;
        if (out_shift == 5'd0) begin
          shifted <= {fir_value, 1'b0};
        end else begin
          shifted <= fir_wide >>> (out_shift - 5'd1);
        end
      end
    end
  end

  // SECOND STAGE
  assign rounded = (shifted + 28'sd1) >>> 1;

  always_comb begin
    if (rounded > 28'sd127) begin
      sample = 8'sh7f;
    end else if (rounded < -28'sd128) begin
      sample = 8'sh80;
    end else begin
      sample = rounded[7:0];
    end
  end

  // CHIP WORDS
  // Byte 3 down to byte 0: sample 0 I and Q, sample 1 I and Q.
  assign byte_index = ~{shift_half, shift_stream[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_word0 <= 32'd0;
      chip_word1 <= 32'd0;
    end else begin
      if (shift_valid && !shift_stream[1]) begin
        case (byte_index)
          2'd0: chip_word0[7:0] <= sample;
          2'd1: chip_word0[15:8] <= sample;
          2'd2: chip_word0[23:16] <= sample;
          default: chip_word0[31:24] <= sample;
        endcase
      end
      if (shift_valid && shift_stream[1]) begin
        case (byte_index)
          2'd0: chip_word1[7:0] <= sample;
          2'd1: chip_word1[15:8] <= sample;
          2'd2: chip_word1[23:16] <= sample;
          default: chip_word1[31:24] <= sample;
        endcase
      end
    end
  end

endmodule
