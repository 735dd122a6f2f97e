// Stage-one channel estimates from the pilot field of every finger and antenna.
module comb_pilot #(
  parameter int NUM_FINGERS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              desc_valid,
  input  logic              desc_dpdch,
  input  logic [4:0]        desc_finger,
  input  logic [4:0]        desc_pilot,   // {in field, k = 0, k = 5, pilot bit, counted}

  input  logic signed [9:0] c0_i,
  input  logic signed [9:0] c0_q,
  input  logic signed [9:0] c1_i,
  input  logic signed [9:0] c1_q,

  output logic              est_we,
  output logic [4:0]        est_finger,
  output logic [31:0]       est_value
);

  logic in_field;
  logic first;
  logic last;
  logic pilot_neg;
  logic counted;
  logic dpcch;
  logic take;
  logic lose;

  assign in_field  = desc_pilot[4];
  assign first     = desc_pilot[3];
  assign last      = desc_pilot[2];
  assign pilot_neg = desc_pilot[1];
  assign counted   = desc_pilot[0];
  assign dpcch     = desc_valid && !desc_dpdch;
  assign take      = dpcch && in_field;

  // A symbol outside the field that is not counted still breaks the field,
  // as at a version change whose first chip is a DPCCH symbol 9 of the old user.
  assign lose      = dpcch && !in_field && !counted;

  // PILOT TERMS
  // p (Cq - j Ci), with p = -1 for a pilot bit 1
  logic signed [10:0] t0_re;
  logic signed [10:0] t0_im;
  logic signed [10:0] t1_re;
  logic signed [10:0] t1_im;

  assign t0_re = pilot_neg ? -11'(c0_q) : 11'(c0_q);
  assign t0_im = pilot_neg ? 11'(c0_i)  : -11'(c0_i);
  assign t1_re = pilot_neg ? -11'(c1_q) : 11'(c1_q);
  assign t1_im = pilot_neg ? 11'(c1_i)  : -11'(c1_i);

  // FIELD SUMS
  // DPCCH descriptors come in finger order, all F of them in a DPCCH chip,
  // so the sums sit in a ring that moves by one entry per descriptor. The
  // head is the descriptor's finger, and it goes to the tail updated.
  logic signed [12:0]     ring0_re [NUM_FINGERS];
  logic signed [12:0]     ring0_im [NUM_FINGERS];
  logic signed [12:0]     ring1_re [NUM_FINGERS];
  logic signed [12:0]     ring1_im [NUM_FINGERS];
  logic [NUM_FINGERS-1:0] ring_whole;

  logic signed [12:0]     new0_re;
  logic signed [12:0]     new0_im;
  logic signed [12:0]     new1_re;
  logic signed [12:0]     new1_im;
  logic                   new_whole;

  assign new0_re   = (first ? 13'sd0 : ring0_re[0]) + 13'(t0_re);
  assign new0_im   = (first ? 13'sd0 : ring0_im[0]) + 13'(t0_im);
  assign new1_re   = (first ? 13'sd0 : ring1_re[0]) + 13'(t1_re);
  assign new1_im   = (first ? 13'sd0 : ring1_im[0]) + 13'(t1_im);
  assign new_whole = counted && (first || ring_whole[0]);

  for (genvar f = 0; f < NUM_FINGERS - 1; f++) begin : g_ring
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring0_re[f]   <= '0;
        ring0_im[f]   <= '0;
        ring1_re[f]   <= '0;
        ring1_im[f]   <= '0;
        ring_whole[f] <= 1'b0;
      end else if (dpcch) begin
        ring0_re[f]   <= ring0_re[f+1];
        ring0_im[f]   <= ring0_im[f+1];
        ring1_re[f]   <= ring1_re[f+1];
        ring1_im[f]   <= ring1_im[f+1];
        ring_whole[f] <= ring_whole[f+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0_re[NUM_FINGERS-1]   <= '0;
      ring0_im[NUM_FINGERS-1]   <= '0;
      ring1_re[NUM_FINGERS-1]   <= '0;
      ring1_im[NUM_FINGERS-1]   <= '0;
      ring_whole[NUM_FINGERS-1] <= 1'b0;
    end else if (take) begin
      ring0_re[NUM_FINGERS-1]   <= new0_re;
      ring0_im[NUM_FINGERS-1]   <= new0_im;
      ring1_re[NUM_FINGERS-1]   <= new1_re;
      ring1_im[NUM_FINGERS-1]   <= new1_im;
      ring_whole[NUM_FINGERS-1] <= new_whole;
    end else if (dpcch) begin
      ring0_re[NUM_FINGERS-1]   <= ring0_re[0];
      ring0_im[NUM_FINGERS-1]   <= ring0_im[0];
      ring1_re[NUM_FINGERS-1]   <= ring1_re[0];
      ring1_im[NUM_FINGERS-1]   <= ring1_im[0];
      ring_whole[NUM_FINGERS-1] <= ring_whole[0] && !lose;
    end
  end

  // ESTIMATE
  // Only a whole field stages an estimate; otherwise the staged one stays.
  logic               e_valid;
  logic [4:0]         e_finger;
  logic signed [12:0] e0_re;
  logic signed [12:0] e0_im;
  logic signed [12:0] e1_re;
  logic signed [12:0] e1_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid  <= 1'b0;
      e_finger <= 5'd0;
      e0_re    <= '0;
      e0_im    <= '0;
      e1_re    <= '0;
      e1_im    <= '0;
    end else begin
      e_valid  <= take && last && new_whole;
      e_finger <= desc_finger;
      e0_re    <= new0_re;
      e0_im    <= new0_im;
      e1_re    <= new1_re;
      e1_im    <= new1_im;
    end
  end

  // RING ORDER
  logic last_dpcch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_dpcch <= 1'b0;
    end else begin
      last_dpcch <= dpcch;
    end
  end

  always_ff @(posedge clk) begin
    assert ((dpcch && (desc_finger != 5'd0) && !(last_dpcch && (e_finger == desc_finger - 5'd1))) !== 1'b1)
      else $error("comb_pilot: DPCCH descriptor out of finger order");
    assert ((last_dpcch && (e_finger != 5'(NUM_FINGERS - 1)) && !(dpcch && (desc_finger == e_finger + 5'd1))) !== 1'b1)
      else $error("comb_pilot: DPCCH descriptors stopped before the last finger");
  end

  function automatic logic [7:0] estimate_of(input logic signed [12:0] total);
    logic signed [12:0] rounded;
    rounded = (total + 13'sd4) >>> 3;
    if (rounded > 13'sd127) begin
      return 8'h7F;
    end else if (rounded < -13'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_we     <= 1'b0;
      est_finger <= 5'd0;
      est_value  <= 32'd0;
    end else begin
      est_we     <= e_valid;
      est_finger <= e_finger;
      est_value  <= {estimate_of(e1_im), estimate_of(e1_re), estimate_of(e0_im), estimate_of(e0_re)};
    end
  end

endmodule
