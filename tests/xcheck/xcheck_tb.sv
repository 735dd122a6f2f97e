`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 7.2338;
  localparam realtime REG_PERIOD = 20.0;
  localparam realtime REG_OFFSET = 3.1;
  localparam int RESET_CYCLES = 3;          // minimum length of each reset
  localparam int SETTLE_CYCLES = 3;         // after the later release, before checks start
  localparam int CHECK_CYCLES = 600;        // clk cycles checked

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic        wb_valid = 1'b0;
  logic [15:0] wb_ant0_i = '0;
  logic [15:0] wb_ant0_q = '0;
  logic [15:0] wb_ant1_i = '0;
  logic [15:0] wb_ant1_q = '0;
  logic        srch_fa_valid = 1'b0;
  logic [31:0] srch_fa_data = '0;
  logic        sym_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic        srch_res_valid;
  logic        srch_res_ant;
  logic        srch_res_sof;
  logic [31:0] srch_res_data;
  logic        sym_valid;
  logic [7:0]  sym_i;
  logic [7:0]  sym_q;
  logic [1:0]  sym_user;
  logic        sym_chan;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  jiujiang_pic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .wb_valid       (wb_valid),
    .wb_ant0_i      (wb_ant0_i),
    .wb_ant0_q      (wb_ant0_q),
    .wb_ant1_i      (wb_ant1_i),
    .wb_ant1_q      (wb_ant1_q),
    .srch_res_valid (srch_res_valid),
    .srch_res_ant   (srch_res_ant),
    .srch_res_sof   (srch_res_sof),
    .srch_res_data  (srch_res_data),
    .srch_fa_valid  (srch_fa_valid),
    .srch_fa_data   (srch_fa_data),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_user       (sym_user),
    .sym_chan       (sym_chan),
    .sym_ready      (sym_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // RESETS
  // Both resets fall together, after some cycles from the unknown start, and
  // each rises after exactly its minimum length of its own clock.
  bit clk_released;
  bit reg_released;

  initial begin
    int start_cycles;
    if (!$value$plusargs("start_cycles=%d", start_cycles))
      start_cycles = 5;
    repeat (start_cycles) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        clk_released = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg) rst_reg_n = 1'b1;
        reg_released = 1'b1;
      end
    join
  end

  // Checks in each domain start SETTLE_CYCLES after both resets have ended.
  int  clk_settle;
  int  reg_settle;
  bit  clk_armed;
  bit  reg_armed;
  int  clk_checked;
  int  reg_checked;

  always @(posedge clk)
    if (clk_released && reg_released && !clk_armed && ++clk_settle >= SETTLE_CYCLES)
      clk_armed <= 1'b1;

  always @(posedge clk_reg)
    if (clk_released && reg_released && !reg_armed && ++reg_settle >= SETTLE_CYCLES)
      reg_armed <= 1'b1;

  // CHECKS
  // Control outputs must be 0 or 1 in every cycle. Data outputs must be known
  // whenever their qualifier is high, and reg_rdata once a read has completed.
  int  errors;
  int  unknown [string];
  bit  read_done;
  bit  read_pending;

  function automatic void judge(string name, logic [31:0] value, int width);
    logic [31:0] mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      if (!unknown.exists(name))
        unknown[name] = 0;
      unknown[name]++;
      errors++;
      if (errors <= 20)
        $display("unknown %s = %b at %0.3f ns", name, value & mask, $realtime);
    end
  endfunction

  always @(negedge clk)
    if (clk_armed) begin
      clk_checked++;
      judge("srch_res_valid", srch_res_valid, 1);
      judge("srch_res_ant", srch_res_ant, 1);
      judge("srch_res_sof", srch_res_sof, 1);
      judge("sym_valid", sym_valid, 1);
      judge("sym_user", sym_user, 2);
      judge("sym_chan", sym_chan, 1);
      judge("scan_out", scan_out, 9);
      if (srch_res_valid === 1'b1)
        judge("srch_res_data", srch_res_data, 32);
      if (sym_valid === 1'b1) begin
        judge("sym_i", sym_i, 8);
        judge("sym_q", sym_q, 8);
      end
    end

  always @(negedge clk_reg)
    if (reg_armed) begin
      reg_checked++;
      judge("reg_ack", reg_ack, 1);
      if (read_done)
        judge("reg_rdata", reg_rdata, 32);
    end

  // TRAFFIC ON CLK
  // Samples eight times in 36 cycles with gaps of four and five cycles, one
  // finger assignment, and sym_ready toggling.
  initial begin
    automatic int count = 0;
    wait (clk_armed);
    forever begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      count++;
      wb_valid = (count % 9 == 0) || (count % 9 == 4);
      wb_ant0_i = 16'(count * 37);
      wb_ant0_q = 16'(count * 91);
      wb_ant1_i = 16'(count * 53);
      wb_ant1_q = 16'(count * 17);
      srch_fa_valid = (count == 40);
      srch_fa_data = 32'h0000_0320;
      sym_ready = count[2] ^ count[0];
    end
  end

  // TRAFFIC ON CLK_REG
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] data);
    @(posedge clk_reg);
    #(REG_PERIOD / 4);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    read_pending = !we;
    fork
      begin
        wait (reg_ack === 1'b1);
        @(negedge clk_reg);
        if (read_pending) begin
          read_done = 1'b1;
          $display("read 0x%02h: %h", addr, reg_rdata);
        end
      end
      begin
        repeat (64) @(posedge clk_reg);
        $display("register access to 0x%02h not acknowledged", addr);
        errors++;
      end
    join_any
    disable fork;
    @(posedge clk_reg);
    #(REG_PERIOD / 4);
    reg_req = 1'b0;
    wait (reg_ack !== 1'b1);
  endtask

  initial begin
    wait (reg_armed);
    access(1'b1, 8'h01, 32'h0123_4567);
    access(1'b0, 8'h00, 32'h0);
    access(1'b1, 8'h11, 32'h0000_0001);
    access(1'b1, 8'h14, 32'h0);
    access(1'b0, 8'h03, 32'h0);
    access(1'b0, 8'h01, 32'h0);
  end

  // END
  initial begin
    wait (clk_armed);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("checked %0d clk cycles and %0d clk_reg cycles after reset, a read %s",
             clk_checked, reg_checked, read_done ? "completed" : "never completed");
    foreach (unknown[name])
      $display("%s unknown in %0d cycles", name, unknown[name]);
    if (!read_done)
      errors++;
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown or missing values", errors);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (CHECK_CYCLES + 2000));
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
