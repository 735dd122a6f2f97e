// Read-modify-write of the residual word of chip x in both antennas.
module regen_rmw (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [15:0]  seq_period,
  input  logic [15:0]  x_chip,
  input  logic [159:0] sub_values,     // the user pair of this cycle
  output logic         pair_sel,
  input  logic [31:0]  res_rdata0,
  input  logic [31:0]  res_rdata1,
  output logic         regen_rd_req,
  output logic [15:0]  regen_rd_chip,
  output logic         regen_wr_req,
  output logic [15:0]  regen_wr_chip,
  output logic [31:0]  regen_wr_data0,
  output logic [31:0]  regen_wr_data1
);

  localparam logic [5:0]  REQUEST_PHASE = 6'd25;
  localparam logic [15:0] FIRST_PERIOD  = 16'd352;

  logic        request;
  logic        live;
  logic        wait_data;
  logic        first_half;
  logic        second_half;
  logic [63:0] read_words;
  logic [63:0] kept_words;
  logic [63:0] chain_in;
  logic [63:0] chain_out;

  // SCHEDULE
  // Read request in phase 26, data in 28, users 0 and 1 subtracted in 28,
  // users 2 and 3 in 29, write request in 30. Chip x is negative before
  // period 352 and is not touched.
  assign request = seq_run && (seq_phase == REQUEST_PHASE) && (live || (seq_period == FIRST_PERIOD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live          <= 1'b0;
      regen_rd_req  <= 1'b0;
      wait_data     <= 1'b0;
      first_half    <= 1'b0;
      second_half   <= 1'b0;
      regen_wr_req  <= 1'b0;
    end else begin
      live          <= live || request;
      regen_rd_req  <= request;
      wait_data     <= regen_rd_req;
      first_half    <= wait_data;
      second_half   <= first_half;
      regen_wr_req  <= second_half;
    end
  end

  // Chip x only changes in the last phase, so it is the chip of both requests
  assign regen_rd_chip = x_chip;
  assign regen_wr_chip = x_chip;

  // SUBTRACTION
  function automatic logic [7:0] sub_sat(input logic [7:0] sample, input logic [9:0] value);
    logic signed [10:0] diff;
    diff = 11'(signed'(sample)) - 11'(signed'(value));
    if (diff > 11'sd127) begin
      return 8'h7F;
    end else if (diff < -11'sd128) begin
      return 8'h80;
    end else begin
      return diff[7:0];
    end
  endfunction

  // Field f = 2s + c of a word is sample s, component c. One chain per
  // field takes users 0 and 1 on the word read, then users 2 and 3 on the
  // half word it made, which waits in the write data register.
  assign pair_sel   = second_half;
  assign read_words = {res_rdata1, res_rdata0};
  assign kept_words = {regen_wr_data1, regen_wr_data0};
  assign chain_in   = second_half ? kept_words : read_words;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    for (genvar f = 0; f < 4; f++) begin : g_field
      localparam int BIT = 32 * a + 24 - 8 * f;

      logic [7:0] after_first;

      assign after_first = sub_sat(chain_in[BIT +: 8], sub_values[10 * (4 * a + f) +: 10]);
      assign chain_out[BIT +: 8] = sub_sat(after_first, sub_values[10 * (8 + 4 * a + f) +: 10]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_wr_data0 <= '0;
      regen_wr_data1 <= '0;
    end else if (first_half || second_half) begin
      regen_wr_data0 <= chain_out[31:0];
      regen_wr_data1 <= chain_out[63:32];
    end
  end

endmodule
