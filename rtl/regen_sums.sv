// Per-user sums of the weighted fingers and the rounded subtrahends of the chip.
module regen_sums #(
  parameter int NUM_FINGERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seq_run,
  input  logic [5:0]   seq_phase,
  input  logic [1:0]   mul_valid,
  input  logic [3:0]   mul_user,       // sample s at [2s+1:2s]
  input  logic [351:0] mul_products,   // sample s at [176s+175:176s]
  output logic [319:0] sub_values      // Q(u, a, s) component c at [10(8u+4a+2s+c)+9 : ...]
);

  // A weighted finger sample stays within 21 bits, whatever the weights.
  localparam int ACC_W = 21 + $clog2(NUM_FINGERS);
  localparam logic [5:0] LOAD_PHASE = 6'd26;

  logic                  load;
  logic [32*ACC_W-1:0]   acc_all;

  assign load = seq_run && (seq_phase == LOAD_PHASE);

  // ACCUMULATE
  // Every finger's last product is in by phase 24 at 20 fingers. The sums are
  // rounded into the subtrahends and cleared at phase 26.
  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic signed [21:0] ei_ui;
      logic signed [21:0] eq_uq;
      logic signed [21:0] ei_uq;
      logic signed [21:0] eq_ui;
      logic signed [22:0] term_i;
      logic signed [22:0] term_q;

      assign ei_ui  = mul_products[176 * s + 88 * a +: 22];
      assign eq_uq  = mul_products[176 * s + 88 * a + 22 +: 22];
      assign ei_uq  = mul_products[176 * s + 88 * a + 44 +: 22];
      assign eq_ui  = mul_products[176 * s + 88 * a + 66 +: 22];
      assign term_i = 23'(ei_ui) - 23'(eq_uq);
      assign term_q = 23'(ei_uq) + 23'(eq_ui);

      for (genvar u = 0; u < 4; u++) begin : g_user
        localparam int SLOT = 8 * u + 4 * a + 2 * s;

        logic                    hit;
        logic signed [ACC_W-1:0] acc_i;
        logic signed [ACC_W-1:0] acc_q;

        assign hit = mul_valid[s] && (mul_user[2 * s +: 2] == 2'(u));

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
          end else if (load) begin
            acc_i <= '0;
            acc_q <= '0;
          end else if (hit) begin
            acc_i <= acc_i + ACC_W'(term_i);
            acc_q <= acc_q + ACC_W'(term_q);
          end
        end

        assign acc_all[ACC_W * SLOT +: ACC_W]       = acc_i;
        assign acc_all[ACC_W * (SLOT + 1) +: ACC_W] = acc_q;
      end
    end
  end

  // SUBTRAHENDS
  function automatic logic [9:0] round_sat(input logic signed [ACC_W-1:0] sum);
    logic signed [ACC_W:0]   biased;
    logic signed [ACC_W-8:0] shifted;
    biased  = (ACC_W + 1)'(sum) + (ACC_W + 1)'(128);
    shifted = (ACC_W - 7)'(biased >>> 8);
    if (shifted > (ACC_W - 7)'(511)) begin
      return 10'h1FF;
    end else if (shifted < -(ACC_W - 7)'(512)) begin
      return 10'h200;
    end else begin
      return shifted[9:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_values <= '0;
    end else if (load) begin
      for (int i = 0; i < 32; i++) begin
        sub_values[10 * i +: 10] <= round_sat(acc_all[ACC_W * i +: ACC_W]);
      end
    end
  end

endmodule
