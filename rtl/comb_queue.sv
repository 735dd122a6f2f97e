// Decision queues of the four users with the symbol counters of both stages.
module comb_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic         decide,          // stage-one sums are complete
  input  logic         count,           // end of the period's symbol work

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
  output logic [3:0]   regen_dec_d,     // valid in phase 32, when the regenerator takes it
  output logic [3:0]   regen_dec_c
);

  logic       port_valid;
  logic       port_regen;
  logic [1:0] port_user;
  logic [6:0] port_index;
  logic [6:0] port_place;
  logic       port_value;

  logic [127:0] dpdch [4];
  logic [6:0]   s1_dpdch_count [4];
  logic [6:0]   s2_dpdch_count [4];

  for (genvar u = 0; u < 4; u++) begin : g_user
    logic [3:0]   dpcch;
    logic [1:0]   s1_dpcch_count;
    logic [1:0]   s2_dpcch_count;
    logic [1:0]   s1_dpcch_index;
    logic [1:0]   s2_dpcch_index;

    // The DPCCH symbol of a chip is completed one chip late, after its
    // counter has already moved on.
    assign s1_dpcch_index = s1_dpcch_count - 2'd1;
    assign s2_dpcch_index = s2_dpcch_count - 2'd1;

    // STAGE-ONE DECISIONS
    // The DPDCH queue shifts at every decision, so the decision of symbol i
    // sits at position s1_dpdch_count - 1 - i.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dpdch[u]          <= '0;
        s1_dpdch_count[u] <= 7'd0;
      end else if (decide && s1_sym_dpdch[u]) begin
        dpdch[u]          <= {dpdch[u][126:0], s1_neg[u]};
        s1_dpdch_count[u] <= s1_dpdch_count[u] + 7'd1;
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
        s1_dpcch_count    <= 2'd0;
        s2_dpdch_count[u] <= 7'd0;
        s2_dpcch_count    <= 2'd0;
      end else if (count) begin
        s1_dpcch_count    <= s1_dpcch_count + 2'(s1_count_dpcch[u]);
        s2_dpdch_count[u] <= s2_dpdch_count[u] + 7'(s2_sym_dpdch[u]);
        s2_dpcch_count    <= s2_dpcch_count + 2'(s2_count_dpcch[u]);
      end
    end

    // DPCCH READS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_dec_c[u] <= 1'b0;
      end else if (port_valid && !port_regen && (port_user == 2'(u))) begin
        s2_dec_c[u] <= dpcch[s2_dpcch_index];
      end
    end

    assign regen_dec_c[u] = dpcch[regen_dec_cidx[2*u+:2]];
  end

  // DPDCH READ PORT
  // One select serves the eight reads of a period: the regenerator's in
  // phases 28 to 31, after the decisions of phase 27 and while its own
  // counters hold, and stage two's in phases 33 to 0, after its counters
  // moved in phase 32 and before its first descriptor in phase 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_regen <= 1'b0;
      port_user  <= 2'd0;
    end else begin
      port_valid <= seq_run && (seq_phase >= 6'd27) && (seq_phase != 6'd31);
      port_regen <= (seq_phase >= 6'd27) && (seq_phase <= 6'd30);
      port_user  <= (seq_phase <= 6'd30) ? seq_phase[1:0] + 2'd1 : seq_phase[1:0];
    end
  end

  assign port_index = port_regen ? regen_dec_didx[7*port_user+:7] : s2_dpdch_count[port_user];
  assign port_place = s1_dpdch_count[port_user] - 7'd1 - port_index;
  assign port_value = dpdch[port_user][port_place];

  for (genvar u = 0; u < 4; u++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        regen_dec_d[u] <= 1'b0;
        s2_dec_d[u]    <= 1'b0;
      end else if (port_valid && (port_user == 2'(u))) begin
        if (port_regen) begin
          regen_dec_d[u] <= port_value;
        end else begin
          s2_dec_d[u] <= port_value;
        end
      end
    end
  end

endmodule
