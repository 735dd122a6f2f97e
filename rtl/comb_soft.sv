// Stage-two soft symbols of the four users in turn, shifted, rounded and saturated.
module comb_soft #(
  parameter int SUM_BITS = 26
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,          // stage-two sums are complete

  input  logic [3:0]   sym_dpdch,
  input  logic [3:0]   sym_dpcch,
  input  logic [19:0]  shift_d,
  input  logic [19:0]  shift_c,
  input  logic [4*SUM_BITS-1:0] sum_re,
  input  logic [4*SUM_BITS-1:0] sum_im,

  output logic         push_valid,
  output logic [18:0]  push_data       // {user, chan, sym_i, sym_q}
);

  // USER SEQUENCE
  logic       busy;
  logic [1:0] user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      user <= 2'd0;
    end else if (start) begin
      busy <= 1'b1;
      user <= 2'd0;
    end else if (busy) begin
      busy <= (user != 2'd3);
      user <= user + 2'd1;
    end
  end

  // SELECT AND SHIFT
  // DPCCH gives (Im Zc, -Re Zc), DPDCH (Re Zd, Im Zd).
  logic               dpcch;
  logic               has_symbol;
  logic [4:0]         shift;
  localparam int VALUE_BITS = SUM_BITS + 1;

  logic signed [VALUE_BITS-1:0] value_i;
  logic signed [VALUE_BITS-1:0] value_q;
  logic signed [SUM_BITS-1:0]   z_re;
  logic signed [SUM_BITS-1:0]   z_im;

  assign dpcch      = sym_dpcch[user];
  assign has_symbol = sym_dpcch[user] || sym_dpdch[user];
  assign shift      = dpcch ? shift_c[5*user+:5] : shift_d[5*user+:5];
  assign z_re       = sum_re[SUM_BITS*user+:SUM_BITS];
  assign z_im       = sum_im[SUM_BITS*user+:SUM_BITS];
  assign value_i    = dpcch ? VALUE_BITS'(z_im) : VALUE_BITS'(z_re);
  assign value_q    = dpcch ? -VALUE_BITS'(z_re) : VALUE_BITS'(z_im);

  logic               t_valid;
  logic [1:0]         t_user;
  logic               t_dpdch;
  logic               t_exact;
  logic signed [9:0]  t_i;
  logic signed [9:0]  t_q;

  // Every value past 10 bits rounds to past 8 bits, so the shifted value
  // is held clamped to 10 bits.
  function automatic logic signed [9:0] clamp10(input logic signed [VALUE_BITS-1:0] scaled);
    if (scaled > VALUE_BITS'(511)) begin
      return 10'sd511;
    end else if (scaled < -VALUE_BITS'(512)) begin
      return -10'sd512;
    end
    return scaled[9:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_user  <= 2'd0;
      t_dpdch <= 1'b0;
      t_exact <= 1'b0;
      t_i     <= '0;
      t_q     <= '0;
    end else begin
      t_valid <= busy && has_symbol;
      t_user  <= user;
      t_dpdch <= !dpcch;
      t_exact <= (shift == 5'd0);
      t_i     <= clamp10((shift == 5'd0) ? value_i : value_i >>> (shift - 5'd1));
      t_q     <= clamp10((shift == 5'd0) ? value_q : value_q >>> (shift - 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    assert ((busy && sym_dpcch[user] && sym_dpdch[user]) !== 1'b1) else $error("comb_soft: DPCCH and DPDCH symbols in one chip");
  end

  // ROUND AND SATURATE
  function automatic logic [7:0] soft_value(input logic signed [9:0] scaled, input logic exact);
    logic signed [10:0] rounded;
    rounded = exact ? 11'(scaled) : (11'(scaled) + 11'sd1) >>> 1;
    if (rounded > 11'sd127) begin
      return 8'h7F;
    end else if (rounded < -11'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_data  <= '0;
    end else begin
      push_valid <= t_valid;
      push_data  <= {t_user, t_dpdch, soft_value(t_i, t_exact), soft_value(t_q, t_exact)};
    end
  end

endmodule
