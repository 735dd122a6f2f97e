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

  function automatic int index_bits(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX_BITS = index_bits(NUM_FINGERS);
  localparam int SLOTS      = 1 << INDEX_BITS;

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
  logic signed [12:0]     sum0_re [NUM_FINGERS];
  logic signed [12:0]     sum0_im [NUM_FINGERS];
  logic signed [12:0]     sum1_re [NUM_FINGERS];
  logic signed [12:0]     sum1_im [NUM_FINGERS];
  logic [NUM_FINGERS-1:0] whole;

  logic [INDEX_BITS-1:0]  index;
  logic signed [12:0]     new0_re;
  logic signed [12:0]     new0_im;
  logic signed [12:0]     new1_re;
  logic signed [12:0]     new1_im;
  logic                   new_whole;

  // The sums are read through copies that entries past the last finger
  // fill with 0, so that every finger number reads a defined value.
  logic signed [12:0] read0_re [SLOTS];
  logic signed [12:0] read0_im [SLOTS];
  logic signed [12:0] read1_re [SLOTS];
  logic signed [12:0] read1_im [SLOTS];
  logic [SLOTS-1:0]   read_whole;

  for (genvar f = 0; f < SLOTS; f++) begin : g_read
    if (f < NUM_FINGERS) begin : g_finger
      assign read0_re[f] = sum0_re[f];
      assign read0_im[f] = sum0_im[f];
      assign read1_re[f] = sum1_re[f];
      assign read1_im[f] = sum1_im[f];
    end else begin : g_spare
      assign read0_re[f] = '0;
      assign read0_im[f] = '0;
      assign read1_re[f] = '0;
      assign read1_im[f] = '0;
    end
  end

  assign read_whole = SLOTS'(whole);

  assign index     = desc_finger[INDEX_BITS-1:0];
  assign new0_re   = (first ? 13'sd0 : read0_re[index]) + 13'(t0_re);
  assign new0_im   = (first ? 13'sd0 : read0_im[index]) + 13'(t0_im);
  assign new1_re   = (first ? 13'sd0 : read1_re[index]) + 13'(t1_re);
  assign new1_im   = (first ? 13'sd0 : read1_im[index]) + 13'(t1_im);
  assign new_whole = counted && (first || read_whole[index]);

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum0_re[f] <= '0;
        sum0_im[f] <= '0;
        sum1_re[f] <= '0;
        sum1_im[f] <= '0;
        whole[f]   <= 1'b0;
      end else if (take && (desc_finger == 5'(f))) begin
        sum0_re[f] <= new0_re;
        sum0_im[f] <= new0_im;
        sum1_re[f] <= new1_re;
        sum1_im[f] <= new1_im;
        whole[f]   <= new_whole;
      end else if (lose && (desc_finger == 5'(f))) begin
        whole[f] <= 1'b0;
      end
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
