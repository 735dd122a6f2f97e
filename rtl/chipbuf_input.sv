// Two-word input buffer between the carrier extractor and the chip windows.
module chipbuf_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_valid,
  input  logic [31:0] chip_word0,
  input  logic [31:0] chip_word1,
  input  logic        write_slot,
  output logic        write_req,
  output logic [8:0]  write_chip,
  output logic [31:0] write_word0,
  output logic [31:0] write_word1,
  output logic        overflow_pulse
);

  // Entry 0 is the head and is written out first
  logic        entry_valid [2];
  logic [8:0]  entry_chip  [2];
  logic [31:0] entry_word0 [2];
  logic [31:0] entry_word1 [2];

  logic [8:0]  chip_count;
  logic        push;
  logic        pop;
  logic        lost;

  assign push = chip_valid;
  assign pop  = write_slot && entry_valid[0];
  assign lost = push && entry_valid[1] && !pop;

  assign write_req   = pop;
  assign write_chip  = entry_chip[0];
  assign write_word0 = entry_word0[0];
  assign write_word1 = entry_word1[0];

  // CHIP COUNT
  // A lost chip still takes its index, so later chips keep their places.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 9'd0;
    end else if (push) begin
      chip_count <= chip_count + 9'd1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_valid[e] <= 1'b0;
        entry_chip[e]  <= 9'd0;
        entry_word0[e] <= 32'd0;
        entry_word1[e] <= 32'd0;
      end
    end else begin
      if (pop) begin
        entry_valid[0] <= entry_valid[1];
        entry_chip[0]  <= entry_chip[1];
        entry_word0[0] <= entry_word0[1];
        entry_word1[0] <= entry_word1[1];
        entry_valid[1] <= 1'b0;
      end

      if (push && !lost) begin
        if (!entry_valid[0] || (pop && !entry_valid[1])) begin
          entry_valid[0] <= 1'b1;
          entry_chip[0]  <= chip_count;
          entry_word0[0] <= chip_word0;
          entry_word1[0] <= chip_word1;
        end else begin
          entry_valid[1] <= 1'b1;
          entry_chip[1]  <= chip_count;
          entry_word0[1] <= chip_word0;
          entry_word1[1] <= chip_word1;
        end
      end
    end
  end

  // OVERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= lost;
    end
  end

endmodule
