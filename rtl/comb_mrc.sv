// Maximal-ratio product of one lane, with the stage-two add-back in front of it.
module comb_mrc #(
  parameter int STAGE = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // Stage one gives the descriptor with the symbol, stage two four cycles earlier
  input  logic               desc_valid,
  input  logic               desc_dpdch,
  input  logic [1:0]         desc_user,
  input  logic               desc_use,
  input  logic [15:0]        desc_estimate,   // {Eq, Ei} of this lane's antenna

  input  logic               desc_negate,     // stage two: decision of the symbol, 1 for -1
  input  logic [7:0]         desc_weight,     // stage two: weight of the user and channel

  input  logic               sym_valid,
  input  logic signed [9:0]  sym_i,
  input  logic signed [9:0]  sym_q,

  output logic               out_valid,
  output logic [1:0]         out_user,
  output logic signed [18:0] out_re,          // stage one: the part its decision needs
  output logic signed [18:0] out_im
);

  logic               m_valid;
  logic [1:0]         m_user;
  logic signed [7:0]  m_ei;
  logic signed [7:0]  m_eq;
  logic signed [9:0]  m_di;
  logic signed [9:0]  m_dq;

  if (STAGE == 1) begin : g_direct
    // Only the symbols of active fingers of enabled users are combined
    /* verilator lint_off UNUSEDSIGNAL */
    logic       unused_negate;
    logic [7:0] unused_weight;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_negate = desc_negate;
    assign unused_weight = desc_weight;

    assign m_valid = desc_valid && desc_use && sym_valid;
    assign m_user  = desc_user;
    assign m_ei    = desc_estimate[7:0];
    assign m_eq    = desc_estimate[15:8];
    assign m_di    = sym_i;
    assign m_dq    = sym_q;

    always_ff @(posedge clk) begin
      assert ((desc_valid != sym_valid) !== 1'b1) else $error("comb_mrc: stage-one symbol and descriptor out of step");
    end
  end else begin : g_add_back
    // ADD-BACK WEIGHT AND SIGN
    logic              a1_valid;
    logic              a1_dpdch;
    logic [1:0]        a1_user;
    logic              a1_negate;
    logic [7:0]        a1_weight;
    logic signed [7:0] a1_ei;
    logic signed [7:0] a1_eq;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a1_valid  <= 1'b0;
        a1_dpdch  <= 1'b0;
        a1_user   <= 2'd0;
        a1_negate <= 1'b0;
        a1_weight <= 8'd0;
        a1_ei     <= '0;
        a1_eq     <= '0;
      end else begin
        a1_valid  <= desc_valid && desc_use;
        a1_dpdch  <= desc_dpdch;
        a1_user   <= desc_user;
        a1_negate <= desc_negate;
        a1_weight <= desc_weight;
        a1_ei     <= desc_estimate[7:0];
        a1_eq     <= desc_estimate[15:8];
      end
    end

    // The weight waits two cycles, so that only the finished terms meet the
    // lane's symbol and the wide products are never held.
    localparam int WAIT_BITS = 1 + 1 + 2 + 1 + 8 + 16;

    logic [WAIT_BITS-1:0] wait_line [2];
    logic                 a3_valid;
    logic                 a3_dpdch;
    logic [1:0]           a3_user;
    logic                 a3_negate;
    logic [7:0]           a3_weight;
    logic signed [7:0]    a3_ei;
    logic signed [7:0]    a3_eq;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_line[0] <= '0;
        wait_line[1] <= '0;
      end else begin
        wait_line[0] <= {a1_valid, a1_dpdch, a1_user, a1_negate, a1_weight, a1_eq, a1_ei};
        wait_line[1] <= wait_line[0];
      end
    end

    assign {a3_valid, a3_dpdch, a3_user, a3_negate, a3_weight, a3_eq, a3_ei} = wait_line[1];

    // ADD-BACK TERM
    // DPDCH adds d (Ei w + j Eq w), DPCCH adds c (-Eq w + j Ei w), each
    // rounded. The signs are applied with the symbol's addition, to keep the
    // negation off the path through the products.
    logic signed [8:0]  weight;
    logic signed [16:0] product_i;
    logic signed [16:0] product_q;
    logic signed [12:0] round_i;
    logic signed [12:0] round_q;

    assign weight    = {1'b0, a3_weight};
    assign product_i = 17'(a3_ei) * 17'(weight);
    assign product_q = 17'(a3_eq) * 17'(weight);
    assign round_i   = 13'((product_i + 17'sd8) >>> 4);
    assign round_q   = 13'((product_q + 17'sd8) >>> 4);

    logic               a4_valid;
    logic [1:0]         a4_user;
    logic signed [7:0]  a4_ei;
    logic signed [7:0]  a4_eq;
    logic signed [12:0] a4_ti;
    logic signed [12:0] a4_tq;
    logic               a4_flip_i;
    logic               a4_flip_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a4_valid  <= 1'b0;
        a4_user   <= 2'd0;
        a4_ei     <= '0;
        a4_eq     <= '0;
        a4_ti     <= '0;
        a4_tq     <= '0;
        a4_flip_i <= 1'b0;
        a4_flip_q <= 1'b0;
      end else begin
        a4_valid  <= a3_valid;
        a4_user   <= a3_user;
        a4_ei     <= a3_ei;
        a4_eq     <= a3_eq;
        a4_ti     <= a3_dpdch ? round_i : round_q;
        a4_tq     <= a3_dpdch ? round_q : round_i;
        a4_flip_i <= a3_dpdch ? a3_negate : !a3_negate;
        a4_flip_q <= a3_negate;
      end
    end

    // SYMBOL WITH ADD-BACK
    function automatic logic signed [9:0] sat10(input logic signed [13:0] value);
      if (value > 14'sd511) begin
        return 10'sd511;
      end else if (value < -14'sd512) begin
        return -10'sd512;
      end
      return value[9:0];
    endfunction

    logic              a5_valid;
    logic [1:0]        a5_user;
    logic signed [7:0] a5_ei;
    logic signed [7:0] a5_eq;
    logic signed [9:0] a5_di;
    logic signed [9:0] a5_dq;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a5_valid <= 1'b0;
        a5_user  <= 2'd0;
        a5_ei    <= '0;
        a5_eq    <= '0;
        a5_di    <= '0;
        a5_dq    <= '0;
      end else begin
        a5_valid <= a4_valid && sym_valid;
        a5_user  <= a4_user;
        a5_ei    <= a4_ei;
        a5_eq    <= a4_eq;
        a5_di    <= sat10(a4_flip_i ? 14'(sym_i) - 14'(a4_ti) : 14'(sym_i) + 14'(a4_ti));
        a5_dq    <= sat10(a4_flip_q ? 14'(sym_q) - 14'(a4_tq) : 14'(sym_q) + 14'(a4_tq));
      end
    end

    always_ff @(posedge clk) begin
      assert ((a4_valid != sym_valid) !== 1'b1) else $error("comb_mrc: stage-two symbol and descriptor out of step");
    end

    assign m_valid = a5_valid;
    assign m_user  = a5_user;
    assign m_ei    = a5_ei;
    assign m_eq    = a5_eq;
    assign m_di    = a5_di;
    assign m_dq    = a5_dq;
  end

  // CONJ(E) TIMES THE SYMBOL
  if (STAGE == 1) begin : g_one_part
    // Stage one decides on Re Zd in a DPDCH chip and on Im Zc in a DPCCH
    // chip, and a chip never holds both types, so only that part is formed.
    // The products are registered because the swap of the symbol's parts
    // lies on the path from the lanes.
    logic               p_valid;
    logic [1:0]         p_user;
    logic               p_dpdch;
    logic signed [9:0]  take_x;
    logic signed [9:0]  take_y;
    logic signed [17:0] p_x;
    logic signed [17:0] p_y;

    assign take_x = desc_dpdch ? m_di : m_dq;
    assign take_y = desc_dpdch ? m_dq : m_di;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_valid <= 1'b0;
        p_user  <= 2'd0;
        p_dpdch <= 1'b0;
        p_x     <= '0;
        p_y     <= '0;
      end else begin
        p_valid <= m_valid;
        p_user  <= m_user;
        p_dpdch <= desc_dpdch;
        p_x     <= 18'(m_ei) * 18'(take_x);
        p_y     <= 18'(m_eq) * 18'(take_y);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_user  <= 2'd0;
        out_re    <= '0;
      end else begin
        out_valid <= p_valid;
        out_user  <= p_user;
        out_re    <= p_dpdch ? 19'(p_x) + 19'(p_y) : 19'(p_x) - 19'(p_y);
      end
    end

    assign out_im = '0;
  end else begin : g_two_parts
    // The symbol comes from the add-back register, so each part is one sum
    // of two products formed in a single stage, a cycle earlier than in
    // stage one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_user  <= 2'd0;
        out_re    <= '0;
        out_im    <= '0;
      end else begin
        out_valid <= m_valid;
        out_user  <= m_user;
        out_re    <= 19'(m_ei) * 19'(m_di) + 19'(m_eq) * 19'(m_dq);
        out_im    <= 19'(m_ei) * 19'(m_dq) - 19'(m_eq) * 19'(m_di);
      end
    end
  end

endmodule
