`timescale 1ns/1ps

module port_monitor (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        sym_valid,
  input  logic        sym_ready,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic [1:0]  sym_user,
  input  logic        sym_chan,
  input  logic        srch_res_valid,
  input  logic        srch_res_ant,
  input  logic        srch_res_sof,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR protocol: %s (time %0t)", message, $time);
  endfunction

  // nothing is judged before each reset has acted once
  bit clk_armed = 1'b0;
  bit reg_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      clk_armed <= 1'b1;

  always @(posedge clk_reg)
    if (!rst_reg_n)
      reg_armed <= 1'b1;

  // RESET HISTORY, CLK SIDE
  // Outputs are checked only once rst_n has been low for a whole cycle, and
  // for the three cycles after release that the reset synchronizer needs.
  int clk_low_edges;
  int clk_since_release;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_low_edges <= clk_low_edges + 1;
      clk_since_release <= 0;
    end else begin
      clk_low_edges <= 0;
      if (clk_since_release < 1000)
        clk_since_release <= clk_since_release + 1;
    end
  end

  wire clk_quiet = (!rst_n && clk_low_edges >= 1) || (rst_n && clk_since_release < 3);

  // SYMBOL HANDSHAKE
  logic        sym_wait;                         // valid without transfer in the last cycle
  logic [18:0] sym_held;

  always @(posedge clk) begin
    if (clk_armed && clk_quiet && sym_valid)
      report("sym_valid high while rst_n is in effect");
    if (clk_armed && sym_wait && rst_n && clk_low_edges == 0) begin
      if (!sym_valid)
        report("sym_valid fell without a transfer");
      else if ({sym_user, sym_chan, sym_i, sym_q} != sym_held)
        report($sformatf("symbol outputs changed while waiting: %h to %h", sym_held, {sym_user, sym_chan, sym_i, sym_q}));
    end
    sym_wait <= sym_valid && !sym_ready && rst_n;
    sym_held <= {sym_user, sym_chan, sym_i, sym_q};
  end

  // SEARCHER STREAM
  // Antenna 0 then antenna 1 in consecutive cycles, one chip every period,
  // and sof on chip 0 of the reference frame only.
  logic        srch_second;                      // antenna 1 word due this cycle
  logic        srch_sof_first;
  longint      srch_cycle;
  longint      srch_last_pair;
  longint      srch_pairs;

  initial begin
    srch_cycle = 0;
    srch_last_pair = -1;
    srch_pairs = 0;
  end

  always @(posedge clk) begin
    srch_cycle <= srch_cycle + 1;
    if (clk_armed && clk_quiet && srch_res_valid)
      report("srch_res_valid high while rst_n is in effect");
    if (!rst_n || !clk_armed) begin
      srch_second <= 1'b0;
      srch_last_pair <= -1;
      srch_pairs <= 0;
    end else begin
      if (srch_second) begin
        if (!srch_res_valid || srch_res_ant != 1'b1)
          report("searcher antenna 1 word missing after antenna 0");
        else if (srch_res_sof != srch_sof_first)
          report("searcher sof differs between the two words of a chip");
      end else if (srch_res_valid) begin
        if (srch_res_ant != 1'b0)
          report("searcher antenna 1 word without antenna 0 word");
        if (srch_res_sof != (srch_pairs % 38400 == 0))
          report($sformatf("searcher sof is %0d on chip %0d after reset", srch_res_sof, srch_pairs));
        if (srch_last_pair >= 0 && srch_cycle - srch_last_pair != 36)
          report($sformatf("searcher chips %0d cycles apart", srch_cycle - srch_last_pair));
        srch_last_pair <= srch_cycle;
        srch_pairs <= srch_pairs + 1;
      end
      srch_second <= srch_res_valid && !srch_second && srch_res_ant == 1'b0;
      srch_sof_first <= srch_res_sof;
    end
  end

  // REG_ACK IN RESET
  // Either reset is asserted at once, and reg_ack stays low while either
  // domain is in reset, so it must be low half a nanosecond after any
  // clk_reg edge at which a reset pin is low.
  always @(posedge clk_reg) begin
    #0.5;
    if (reg_armed && !rst_reg_n && reg_ack)
      report("reg_ack high while rst_reg_n is low");
    if (reg_armed && !rst_n && reg_ack)
      report("reg_ack high while rst_n is low");
  end

  // REGISTER HANDSHAKE
  logic        req_last;
  logic        we_last;
  logic        ack_last;
  logic [31:0] rdata_last;
  int          reg_since_reset;                  // clk_reg edges since either reset was seen
  int          rst_n_falls;
  int          rst_n_falls_seen;
  bit          reset_seen;

  initial begin
    req_last = 1'b0;
    ack_last = 1'b0;
    reg_since_reset = 0;
    rst_n_falls = 0;
    rst_n_falls_seen = 0;
  end

  // rst_n may fall and rise between two clk_reg edges
  always @(negedge rst_n)
    rst_n_falls++;

  always @(posedge clk_reg) begin
    reset_seen = !rst_reg_n || !rst_n || (rst_n_falls != rst_n_falls_seen);
    rst_n_falls_seen = rst_n_falls;
    if (reset_seen)
      reg_since_reset <= 0;
    else if (reg_since_reset < 1000)
      reg_since_reset <= reg_since_reset + 1;

    // reg_ack rises only in answer to a request, reset windows included
    if (reg_armed && clk_armed && !reset_seen && reg_ack && !ack_last && !req_last)
      report("reg_ack rose without reg_req");

    // rules of the four-phase handshake, outside the reset windows
    if (reg_armed && clk_armed && !reset_seen && reg_since_reset > 8) begin
      if (!reg_ack && ack_last && req_last)
        report("reg_ack fell while reg_req was high");
      if (reg_rdata != rdata_last && !(req_last && !we_last) && !(reg_req && !reg_we))
        report($sformatf("reg_rdata changed outside a read: %h to %h", rdata_last, reg_rdata));
    end

    req_last <= reg_req;
    we_last <= reg_we;
    ack_last <= reg_ack;
    rdata_last <= reg_rdata;
  end

endmodule
