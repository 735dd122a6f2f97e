// Decision queues of the four users with the symbol counters of both stages.
module comb_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         decide,          // stage-one sums are complete
  input  logic         count,           // end of the period's symbol work
  input  logic         fetch,           // stage-two decisions for the next period

  input  logic [3:0]   s1_sym_dpdch,
  input  logic [3:0]   s1_sym_dpcch,
  input  logic [3:0]   s1_count_dpcch,
  input  logic [3:0]   s1_neg,          // sign of Re Zd or Im Zc per user

  input  logic [3:0]   s2_sym_dpdch,
  input  logic [3:0]   s2_count_dpcch,
  output logic [3:0]   s2_dec_d,
  output logic [3:0]   s2_dec_c,

  input  logic [27:0]  regen_dec_didx,
  input  logic [7:0]   regen_dec_cidx,
  output logic [3:0]   regen_dec_d,
  output logic [3:0]   regen_dec_c
);

  for (genvar u = 0; u < 4; u++) begin : g_user
    logic [127:0] dpdch;
    logic [3:0]   dpcch;
    logic [6:0]   s1_dpdch_count;
    logic [1:0]   s1_dpcch_count;
    logic [6:0]   s2_dpdch_count;
    logic [1:0]   s2_dpcch_count;
    logic [1:0]   s1_dpcch_index;
    logic [1:0]   s2_dpcch_index;

    // The DPCCH symbol of a chip is completed one chip late, after its
    // counter has already moved on.
    assign s1_dpcch_index = s1_dpcch_count - 2'd1;
    assign s2_dpcch_index = s2_dpcch_count - 2'd1;

    // STAGE-ONE DECISIONS
    for (genvar i = 0; i < 128; i++) begin : g_dpdch
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dpdch[i] <= 1'b0;
        end else if (decide && s1_sym_dpdch[u] && (s1_dpdch_count == 7'(i))) begin
          dpdch[i] <= s1_neg[u];
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_dpcch
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dpcch[i] <= 1'b0;
        end else if (decide && s1_sym_dpcch[u] && (s1_dpcch_index == 2'(i))) begin
          dpcch[i] <= s1_neg[u];
        end
      end
    end

    // SYMBOL COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_dpdch_count <= 7'd0;
        s1_dpcch_count <= 2'd0;
        s2_dpdch_count <= 7'd0;
        s2_dpcch_count <= 2'd0;
      end else if (count) begin
        s1_dpdch_count <= s1_dpdch_count + 7'(s1_sym_dpdch[u]);
        s1_dpcch_count <= s1_dpcch_count + 2'(s1_count_dpcch[u]);
        s2_dpdch_count <= s2_dpdch_count + 7'(s2_sym_dpdch[u]);
        s2_dpcch_count <= s2_dpcch_count + 2'(s2_count_dpcch[u]);
      end
    end

    // STAGE-TWO DECISIONS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_dec_d[u] <= 1'b0;
        s2_dec_c[u] <= 1'b0;
      end else if (fetch) begin
        s2_dec_d[u] <= dpdch[s2_dpdch_count];
        s2_dec_c[u] <= dpcch[s2_dpcch_index];
      end
    end

    // REGENERATOR READ PORTS
    assign regen_dec_d[u] = dpdch[regen_dec_didx[7*u+:7]];
    assign regen_dec_c[u] = dpcch[regen_dec_cidx[2*u+:2]];
  end

endmodule
