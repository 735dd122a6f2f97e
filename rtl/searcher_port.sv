// Searcher port pins: finger assignment input and residual stream output.
module searcher_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        srch_fa_valid,
  input  logic [31:0] srch_fa_data,
  output logic        fa_valid,
  output logic [31:0] fa_data,

  input  logic        srch_word_valid,
  input  logic        srch_word_ant,
  input  logic        srch_word_sof,
  input  logic [31:0] srch_word_data,
  output logic        srch_res_valid,
  output logic        srch_res_ant,
  output logic        srch_res_sof,
  output logic [31:0] srch_res_data
);

  logic        fa_pin_valid;
  logic [31:0] fa_pin_data;

  // ASSIGNMENT PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fa_pin_valid <= 1'b0;
      fa_pin_data  <= 32'd0;
    end else begin
      fa_pin_valid <= srch_fa_valid;
      fa_pin_data  <= srch_fa_data;
    end
  end

  // ASSIGNMENT TO THE FINGER TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fa_valid <= 1'b0;
      fa_data  <= 32'd0;
    end else begin
      fa_valid <= fa_pin_valid;
      fa_data  <= fa_pin_data;
    end
  end

  // RESIDUAL STREAM PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_res_valid <= 1'b0;
      srch_res_ant   <= 1'b0;
      srch_res_sof   <= 1'b0;
      srch_res_data  <= 32'd0;
    end else begin
      srch_res_valid <= srch_word_valid;
      srch_res_ant   <= srch_word_ant;
      srch_res_sof   <= srch_word_sof;
      srch_res_data  <= srch_word_data;
    end
  end

endmodule
