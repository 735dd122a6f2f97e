// Sixteen-entry symbol FIFO for the symbols that the output register cannot take at once.
module comb_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_commit,      // store at the tail
  input  logic        rd_en,

  input  logic [18:0] wr_data,
  output logic [18:0] rd_data,
  output logic        empty,
  output logic        full
);

  // Entries shift in at 0, so the oldest sits at level - 1. A symbol that
  // the output register takes from an empty FIFO is not stored.
  logic [18:0] entry [16];
  logic [4:0]  level;
  logic [3:0]  oldest;

  assign empty   = (level == 5'd0);
  assign full    = level[4];
  assign oldest  = 4'(level - 5'd1);
  assign rd_data = entry[oldest];

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        entry[i] <= '0;
      end
    end else if (wr_commit) begin
      entry[0] <= wr_data;
      for (int i = 1; i < 16; i++) begin
        entry[i] <= entry[i-1];
      end
    end
  end

  // LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 5'd0;
    end else begin
      level <= level + 5'(wr_commit) - 5'(rd_en);
    end
  end

  always_ff @(posedge clk) begin
    assert (((wr_commit && full) || (rd_en && empty)) !== 1'b1) else $error("comb_fifo: overrun or underrun");
  end

endmodule
