// Per-user sums of the weighted fingers, rounded in place into the subtrahends of the chip.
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
  localparam logic [5:0] ROUND_PHASE = 6'd26;
  localparam logic [5:0] CLEAR_PHASE = 6'd31;
  localparam int         COPIES      = 4;
  localparam logic signed [ACC_W-1:0] ROUNDING = ACC_W'(128);

  logic [COPIES-1:0] round;
  logic [COPIES-1:0] clear;

  // PHASES
  // Every finger's last product is in by phase 24 at 20 fingers. At phase 26
  // each sum is replaced by its rounded and saturated value, which the
  // read-modify-write uses in phases 28 and 29. The sums restart at 31 from
  // the rounding constant of the shift by 8, so rounding needs no adder.
  // The strobes are registered a phase ahead, one copy per sample and
  // antenna, since each drives the enables of 200 sum bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
      clear <= '0;
    end else begin
      round <= {COPIES{seq_run && (seq_phase == ROUND_PHASE - 6'd1)}};
      clear <= {COPIES{seq_run && (seq_phase == CLEAR_PHASE - 6'd1)}};
    end
  end

  function automatic logic signed [ACC_W-1:0] round_sat(input logic signed [ACC_W-1:0] biased);
    logic signed [ACC_W-9:0] shifted;
    shifted = (ACC_W - 8)'(biased >>> 8);
    if (shifted > (ACC_W - 8)'(511)) begin
      return ACC_W'(511);
    end else if (shifted < -(ACC_W - 8)'(512)) begin
      return -ACC_W'(512);
    end else begin
      return ACC_W'(shifted);
    end
  endfunction

  // ACCUMULATE
  // One adder per sample, antenna and component serves the four users.
  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic signed [21:0]      ei_ui;
      logic signed [21:0]      eq_uq;
      logic signed [21:0]      ei_uq;
      logic signed [21:0]      eq_ui;
      logic signed [ACC_W-1:0] acc_i [4];
      logic signed [ACC_W-1:0] acc_q [4];
      logic signed [ACC_W-1:0] next_i;
      logic signed [ACC_W-1:0] next_q;
      logic [1:0]              user;

      assign ei_ui = mul_products[176 * s + 88 * a +: 22];
      assign eq_uq = mul_products[176 * s + 88 * a + 22 +: 22];
      assign ei_uq = mul_products[176 * s + 88 * a + 44 +: 22];
      assign eq_ui = mul_products[176 * s + 88 * a + 66 +: 22];
      assign user  = mul_user[2 * s +: 2];

      assign next_i = acc_i[user] + ACC_W'(ei_ui) - ACC_W'(eq_uq);
      assign next_q = acc_q[user] + ACC_W'(ei_uq) + ACC_W'(eq_ui);

      for (genvar u = 0; u < 4; u++) begin : g_user
        localparam int SLOT = 8 * u + 4 * a + 2 * s;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            acc_i[u] <= ROUNDING;
            acc_q[u] <= ROUNDING;
          end else if (clear[2 * s + a]) begin
            acc_i[u] <= ROUNDING;
            acc_q[u] <= ROUNDING;
          end else if (round[2 * s + a]) begin
            acc_i[u] <= round_sat(acc_i[u]);
            acc_q[u] <= round_sat(acc_q[u]);
          end else if (mul_valid[s] && (user == 2'(u))) begin
            acc_i[u] <= next_i;
            acc_q[u] <= next_q;
          end
        end

        assign sub_values[10 * SLOT +: 10]       = acc_i[u][9:0];
        assign sub_values[10 * (SLOT + 1) +: 10] = acc_q[u][9:0];
      end
    end
  end

endmodule
