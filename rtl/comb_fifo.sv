// Sixteen-entry symbol FIFO; an entry is written before the output register decides to keep it.
module comb_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,          // store at the tail
  input  logic        wr_commit,      // keep the stored entry
  input  logic        rd_en,

  input  logic [18:0] wr_data,
  output logic [18:0] rd_data,
  output logic        empty,
  output logic        full
);

  logic [18:0] entry [16];
  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic [4:0]  level;

  assign empty   = (level == 5'd0);
  assign full    = level[4];
  assign rd_data = entry[rd_ptr];

  // STORAGE
  for (genvar i = 0; i < 16; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (wr_en && (wr_ptr == 4'(i))) begin
        entry[i] <= wr_data;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      level  <= 5'd0;
    end else begin
      if (wr_commit) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (rd_en) begin
        rd_ptr <= rd_ptr + 4'd1;
      end
      level <= level + 5'(wr_commit) - 5'(rd_en);
    end
  end

  always_ff @(posedge clk) begin
    assert (((wr_commit && full) || (rd_en && empty)) !== 1'b1) else $error("comb_fifo: overrun or underrun");
  end

endmodule
