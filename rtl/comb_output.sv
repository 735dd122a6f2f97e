// Symbol output register, loaded through a few gates from sym_ready.
module comb_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [18:0] push_data,

  output logic        fifo_wr_commit,
  output logic        fifo_rd_en,
  input  logic [18:0] fifo_rd_data,
  input  logic        fifo_empty,
  input  logic        fifo_full,

  output logic        sym_valid,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic [1:0]  sym_user,
  output logic        sym_chan,
  input  logic        sym_ready,

  output logic        drop_pulse
);

  // A symbol that finds the FIFO full is dropped even if the output register
  // moves in the same cycle, so that sym_ready stays out of the drop logic.
  logic load;
  logic bypass;
  logic fifo_wr_en;
  logic next_valid;

  assign load           = !sym_valid || sym_ready;
  assign bypass         = fifo_empty && push_valid;
  assign fifo_rd_en     = load && !fifo_empty;
  assign fifo_wr_en     = push_valid && !fifo_full;
  assign fifo_wr_commit = fifo_wr_en && !(load && fifo_empty);
  assign next_valid     = !fifo_empty || bypass;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_user  <= 2'd0;
      sym_chan  <= 1'b0;
      sym_i     <= 8'd0;
      sym_q     <= 8'd0;
    end else if (load) begin
      sym_valid <= next_valid;
      if (next_valid) begin
        {sym_user, sym_chan, sym_i, sym_q} <= fifo_empty ? push_data : fifo_rd_data;
      end
    end
  end

  // DROPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= push_valid && fifo_full;
    end
  end

endmodule
