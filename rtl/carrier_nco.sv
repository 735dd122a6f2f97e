// Carrier phase accumulator with the 64-step cosine and sine table.
module carrier_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_valid,
  input  logic [31:0]       nco_freq,
  output logic signed [7:0] cos_value,
  output logic signed [7:0] sin_value
);

  logic        first_sample;
  logic [31:0] freq_q;
  logic [31:0] phase_last;
  logic [31:0] phase_now;

  function automatic logic signed [7:0] cos_step(input logic [5:0] step);
    case (step)
      6'd0:  cos_step = 8'sd127;
      6'd1:  cos_step = 8'sd126;
      6'd2:  cos_step = 8'sd125;
      6'd3:  cos_step = 8'sd122;
      6'd4:  cos_step = 8'sd117;
      6'd5:  cos_step = 8'sd112;
      6'd6:  cos_step = 8'sd106;
      6'd7:  cos_step = 8'sd98;
      6'd8:  cos_step = 8'sd90;
      6'd9:  cos_step = 8'sd81;
      6'd10: cos_step = 8'sd71;
      6'd11: cos_step = 8'sd60;
      6'd12: cos_step = 8'sd49;
      6'd13: cos_step = 8'sd37;
      6'd14: cos_step = 8'sd25;
      6'd15: cos_step = 8'sd12;
      6'd16: cos_step = 8'sd0;
      6'd17: cos_step = -8'sd12;
      6'd18: cos_step = -8'sd25;
      6'd19: cos_step = -8'sd37;
      6'd20: cos_step = -8'sd49;
      6'd21: cos_step = -8'sd60;
      6'd22: cos_step = -8'sd71;
      6'd23: cos_step = -8'sd81;
      6'd24: cos_step = -8'sd90;
      6'd25: cos_step = -8'sd98;
      6'd26: cos_step = -8'sd106;
      6'd27: cos_step = -8'sd112;
      6'd28: cos_step = -8'sd117;
      6'd29: cos_step = -8'sd122;
      6'd30: cos_step = -8'sd125;
      6'd31: cos_step = -8'sd126;
      6'd32: cos_step = -8'sd127;
      6'd33: cos_step = -8'sd126;
      6'd34: cos_step = -8'sd125;
      6'd35: cos_step = -8'sd122;
      6'd36: cos_step = -8'sd117;
      6'd37: cos_step = -8'sd112;
      6'd38: cos_step = -8'sd106;
      6'd39: cos_step = -8'sd98;
      6'd40: cos_step = -8'sd90;
      6'd41: cos_step = -8'sd81;
      6'd42: cos_step = -8'sd71;
      6'd43: cos_step = -8'sd60;
      6'd44: cos_step = -8'sd49;
      6'd45: cos_step = -8'sd37;
      6'd46: cos_step = -8'sd25;
      6'd47: cos_step = -8'sd12;
      6'd48: cos_step = 8'sd0;
      6'd49: cos_step = 8'sd12;
      6'd50: cos_step = 8'sd25;
      6'd51: cos_step = 8'sd37;
      6'd52: cos_step = 8'sd49;
      6'd53: cos_step = 8'sd60;
      6'd54: cos_step = 8'sd71;
      6'd55: cos_step = 8'sd81;
      6'd56: cos_step = 8'sd90;
      6'd57: cos_step = 8'sd98;
      6'd58: cos_step = 8'sd106;
      6'd59: cos_step = 8'sd112;
      6'd60: cos_step = 8'sd117;
      6'd61: cos_step = 8'sd122;
      6'd62: cos_step = 8'sd125;
      6'd63: cos_step = 8'sd126;
    endcase
  endfunction

  // FREQUENCY
  // The register port sits across the die, so its value is taken into a
  // local flop before the phase adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_q <= 32'd0;
    end else begin
      freq_q <= nco_freq;
    end
  end

  // PHASE
  // Sample 0 has phase 0 and every later sample adds the step in force when
  // it arrives.
  assign phase_now = first_sample ? 32'd0 : phase_last + freq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= 1'b1;
      phase_last   <= 32'd0;
    end else if (sample_valid) begin
      first_sample <= 1'b0;
      phase_last   <= phase_now;
    end
  end

  // TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= 8'sd0;
      sin_value <= 8'sd0;
    end else if (sample_valid) begin
      cos_value <= cos_step(phase_now[31:26]);
      sin_value <= cos_step(phase_now[31:26] - 6'd16);
    end
  end

endmodule
