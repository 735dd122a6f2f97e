`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 40.0;        // 25 MHz shift clock
  localparam realtime REG_OFFSET = 13.0;    // clk_reg edges fall between those of clk
  localparam int PAUSE = 25;                // periods that one clock stops while the other runs
  localparam int TAIL = 256;                // checked bits beyond twice the longest chain

  // CHAIN DATA FROM THE NETLIST
  int    length [CHAINS];
  string domain [CHAINS];
  bit    invert [CHAINS];
  int    longest;

  // DUT
  logic              clk = 1'b0;
  logic              clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  jiujiang_pic dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .clk_reg        (clk_reg),
    .rst_reg_n      (1'b1),
    .wb_valid       (1'b0),
    .wb_ant0_i      (16'd0),
    .wb_ant0_q      (16'd0),
    .wb_ant1_i      (16'd0),
    .wb_ant1_q      (16'd0),
    .srch_res_valid (),
    .srch_res_ant   (),
    .srch_res_sof   (),
    .srch_res_data  (),
    .srch_fa_valid  (1'b0),
    .srch_fa_data   (32'd0),
    .sym_valid      (),
    .sym_i          (),
    .sym_q          (),
    .sym_user       (),
    .sym_chan       (),
    .sym_ready      (1'b0),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT PATTERN
  // A walking one, a walking zero, alternating bits for one chain length, then
  // a hashed sequence that differs between chains.
  function automatic bit pattern(int chain, int n);
    logic [31:0] hash;
    if (n < 16)
      return n == 8;
    if (n < 32)
      return n != 24;
    if (n < 32 + length[chain])
      return n[0];
    hash = (n * 32'h9E3779B1) ^ (chain * 32'h85EBCA6B);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'hC2B2AE35;
    return hash[29];
  endfunction

  // CLOCKS
  // A stopped clock finishes its high phase and rests low.
  bit run_clk = 1'b1;
  bit run_reg = 1'b1;

  initial forever begin
    #(PERIOD / 2);
    if (run_clk || clk)
      clk = ~clk;
  end

  initial begin
    #(REG_OFFSET);
    forever begin
      #(PERIOD / 2);
      if (run_reg || clk_reg)
        clk_reg = ~clk_reg;
    end
  end

  int clk_edges;
  int reg_edges;
  always @(posedge clk) clk_edges++;
  always @(posedge clk_reg) reg_edges++;

  // CHECKERS
  // Each chain counts the rising edges of its own clock, samples its output
  // and drives its next input bit on the falling edge.
  int shifted [CHAINS];
  int checked [CHAINS];
  int errors  [CHAINS];

  task automatic report_error(int chain, int n, logic seen, bit expected);
    errors[chain]++;
    if (errors[chain] <= 5)
      $display("chain %0d: bit %0d out of %0d shifts is %b, %b expected (time %0.1f ns)",
               chain, n - length[chain], n, seen, expected, $realtime);
  endtask

  task automatic step(int chain);
    int n = shifted[chain];
    if (n >= length[chain]) begin
      bit expected = pattern(chain, n - length[chain]) ^ invert[chain];
      if (scan_out[chain] !== expected)
        report_error(chain, n, scan_out[chain], expected);
      checked[chain]++;
    end
    scan_in[chain] = pattern(chain, n);
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    always @(posedge clk)
      if (domain[chain] == "clk")
        shifted[chain]++;
    always @(posedge clk_reg)
      if (domain[chain] == "clk_reg")
        shifted[chain]++;
    always @(negedge clk)
      if (domain[chain] == "clk")
        step(chain);
    always @(negedge clk_reg)
      if (domain[chain] == "clk_reg")
        step(chain);
  end

  // RUN
  int failures;

  initial begin
    int chains;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS)
      $fatal(1, "plusarg scan_chains missing or not %0d; SCAN FAIL", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("scan_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        $fatal(1, "plusarg scan_length_%0d missing; SCAN FAIL", chain);
      name = $sformatf("scan_clock_%0d=%%s", chain);
      if (!$value$plusargs(name, domain[chain]))
        $fatal(1, "plusarg scan_clock_%0d missing; SCAN FAIL", chain);
      name = $sformatf("scan_invert_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "plusarg scan_invert_%0d missing; SCAN FAIL", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Each clock stops once while the other shifts on, so that a chain on the
  // wrong clock loses its count.
  initial begin
    #1;
    wait (reg_edges == 150);
    @(negedge clk_reg) run_reg = 1'b0;
    #(PAUSE * PERIOD);
    run_reg = 1'b1;
    wait (clk_edges == longest + 100);
    @(negedge clk) run_clk = 1'b0;
    #(PAUSE * PERIOD);
    run_clk = 1'b1;
  end

  initial begin
    #1;
    wait (clk_edges >= 2 * longest + 32 + TAIL && reg_edges >= 2 * longest + 32 + TAIL);
    @(negedge clk);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit short_run = checked[chain] < length[chain] + 32 + TAIL;
      if (domain[chain] != "clk" && domain[chain] != "clk_reg") begin
        $display("chain %0d: no clock (%s)", chain, domain[chain]);
        failures++;
      end
      else if (length[chain] == 0 || errors[chain] != 0 || short_run)
        failures++;
      $display("chain %0d on %s, length %0d: %0d bits checked, %0d wrong%s", chain, domain[chain],
               length[chain], checked[chain], errors[chain], short_run ? ", too few checked" : "");
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * (20 * 8192));
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
