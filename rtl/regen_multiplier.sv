// Channel weighting of one shaped sample by the finger's estimates of both antennas.
module regen_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               shp_valid,
  input  logic [1:0]         shp_user,
  input  logic               shp_sample,
  input  logic [15:0]        shp_e0,
  input  logic [15:0]        shp_e1,
  input  logic signed [13:0] shp_u_i,
  input  logic signed [13:0] shp_u_q,
  output logic               mul_valid,
  output logic [1:0]         mul_user,
  output logic               mul_sample,
  output logic [83:0]        mul_products   // antenna a at [42a+41:42a], {Im, Re} of E * U'
);

  // PRODUCTS
  // E * U' stays within 21 bits per component, whatever the weights.
  logic signed [7:0] est_i [2];
  logic signed [7:0] est_q [2];

  assign est_i[0] = shp_e0[7:0];
  assign est_q[0] = shp_e0[15:8];
  assign est_i[1] = shp_e1[7:0];
  assign est_q[1] = shp_e1[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid    <= 1'b0;
      mul_user     <= '0;
      mul_sample   <= 1'b0;
      mul_products <= '0;
    end else begin
      mul_valid  <= shp_valid;
      mul_user   <= shp_user;
      mul_sample <= shp_sample;
      for (int a = 0; a < 2; a++) begin
        mul_products[42 * a +: 21]      <= 21'(22'(est_i[a] * shp_u_i) - 22'(est_q[a] * shp_u_q));
        mul_products[42 * a + 21 +: 21] <= 21'(22'(est_i[a] * shp_u_q) + 22'(est_q[a] * shp_u_i));
      end
    end
  end

endmodule
