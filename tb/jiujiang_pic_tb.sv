`timescale 1ns/1ps

module jiujiang_pic_tb;

  localparam int MAX_WB    = 1 << 18;
  localparam int MAX_EV    = 4096;
  localparam int MAX_SYM   = 1 << 16;
  localparam int MAX_SRCH  = 1 << 16;
  localparam int MAX_SEG   = 16;
  localparam int MAX_REC   = 256;
  localparam int KEEP      = 17;                 // FIFO entries plus the output register
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam logic [31:0] PRE_STREAM = 32'hffff_ffff;

  localparam logic [7:0] EV_REG_WRITE = 8'h01;
  localparam logic [7:0] EV_REG_READ  = 8'h02;
  localparam logic [7:0] EV_ASSIGN    = 8'h03;
  localparam logic [7:0] EV_END       = 8'h04;
  localparam logic [7:0] EV_RESET     = 8'h05;
  localparam logic [7:0] EV_READY     = 8'h06;
  localparam logic [7:0] EV_CHIP_WRITE = 8'h07;  // lands between samples 8k+3 and 8k+7 of chip k

  localparam logic [7:0] A_ID         = 8'h00;
  localparam logic [7:0] A_NCO_FREQ   = 8'h01;
  localparam logic [7:0] A_EXT_CTRL   = 8'h02;
  localparam logic [7:0] A_STATUS     = 8'h03;
  localparam logic [7:0] A_DROP_COUNT = 8'h04;
  localparam logic [7:0] A_USER       = 8'h10;  // plus 8u and the offsets below
  localparam logic [7:0] O_CODE       = 8'h00;
  localparam logic [7:0] O_CONFIG     = 8'h01;
  localparam logic [7:0] O_WEIGHT     = 8'h02;
  localparam logic [7:0] O_SHIFT      = 8'h03;
  localparam logic [7:0] O_COMMIT     = 8'h04;

  // CLOCKS
  real period_ns;
  real clk_skew;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    period_ns = 7.2338;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    clk_skew = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // clk_reg starts 3.7 ns in, so its edges drift across the clk edges
  initial begin
    #3.7;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // DUT
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        wb_valid = 1'b0;
  logic [15:0] wb_ant0_i = '0;
  logic [15:0] wb_ant0_q = '0;
  logic [15:0] wb_ant1_i = '0;
  logic [15:0] wb_ant1_q = '0;
  logic        srch_res_valid;
  logic        srch_res_ant;
  logic        srch_res_sof;
  logic [31:0] srch_res_data;
  logic        srch_fa_valid = 1'b0;
  logic [31:0] srch_fa_data = '0;
  logic        sym_valid;
  logic [7:0]  sym_i;
  logic [7:0]  sym_q;
  logic [1:0]  sym_user;
  logic        sym_chan;
  logic        sym_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int protocol_errors;

  port_monitor u_monitor (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .rst_n          (rst_n),
    .rst_reg_n      (rst_reg_n),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_user       (sym_user),
    .sym_chan       (sym_chan),
    .srch_res_valid (srch_res_valid),
    .srch_res_ant   (srch_res_ant),
    .srch_res_sof   (srch_res_sof),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .errors         (protocol_errors)
  );

  // CYCLE COUNT
  // In an always block at a clk edge, cycle is the cycle that just ended.
  // In a task after clk_step, it is the cycle now running.
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Outputs before the first reset show the start state, which is not judged.
  bit reset_applied = 1'b0;

  always @(negedge rst_n)
    reset_applied = 1'b1;

  task automatic clk_step();
    @(posedge clk);
    #(clk_skew);
  endtask

  task automatic goto_cycle(longint target);
    clk_step();
    while (cycle < target)
      clk_step();
  endtask

  task automatic reg_step();
    @(posedge clk_reg);
    #1.0;
  endtask

  // ERRORS AND VERDICT
  string  test_name;
  int     seed;
  int     errors = 0;
  longint watchdog_limit = 2_000_000;
  string  summary = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30 && !finished)
      $display("ERROR %s (cycle %0d)", message, cycle);
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + protocol_errors;
    $display("SUMMARY test=%s %s cycles=%0d errors=%0d protocol_errors=%0d", test_name, summary, cycle, errors, protocol_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  // Own generator, so a run repeats whatever the simulator does with $urandom.
  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function automatic string access_name(bit we);
    if (we)
      return "write";
    return "read";
  endfunction

  // REGISTER MASTER
  // Four-phase master. It drops reg_req in the cycle it sees reg_ack, or one
  // cycle later when slow is set, and drives other values on the address and
  // data pins once the access has been acknowledged. It gives up, with
  // aborted set, when rst_reg_n falls.
  int  reg_timeout = 4000;
  real reg_ack_time;

  task automatic master_access(input bit we, input logic [7:0] addr, input logic [31:0] data,
                               output logic [31:0] rdata, output bit aborted,
                               input bit immediate, input bit slow);
    int waited;
    bit seen;
    aborted = 1'b0;
    rdata = '0;
    if (!immediate)
      reg_step();
    waited = 0;
    while (reg_ack) begin
      reg_step();
      waited++;
      if (waited > reg_timeout) begin
        fail("register port: reg_ack never fell before an access");
        return;
      end
    end
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    seen = 1'b0;
    while (1) begin
      reg_step();
      waited++;
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (reg_ack && !seen) begin
        seen = 1'b1;
        rdata = reg_rdata;
        reg_ack_time = $realtime - 1.0;
        if (!slow)
          break;
      end else if (seen) begin
        break;
      end
      if (waited > reg_timeout) begin
        fail($sformatf("register port: no reg_ack for %s of 0x%02h", access_name(we), addr));
        reg_req = 1'b0;
        return;
      end
    end

    reg_req = 1'b0;
    reg_we = ~we;
    reg_addr = ~addr;
    reg_wdata = ~data;
    waited = 0;
    while (1) begin
      reg_step();
      waited++;
      if (!rst_reg_n) begin
        aborted = 1'b1;
        break;
      end
      if (!reg_ack)
        break;
      if (waited > reg_timeout) begin
        fail("register port: reg_ack stayed high after reg_req fell");
        break;
      end
    end
  endtask

  // One process runs every access, and callers hand it their request and
  // wait, so the master's code is generated once however often it is used.
  bit          agent_go = 1'b0;
  bit          agent_done = 1'b0;
  bit          agent_we;
  logic [7:0]  agent_addr;
  logic [31:0] agent_wdata;
  logic [31:0] agent_rdata;
  bit          agent_immediate;
  bit          agent_slow;
  bit          agent_aborted;

  initial begin
    forever begin
      wait (agent_go);
      agent_go = 1'b0;
      master_access(agent_we, agent_addr, agent_wdata, agent_rdata, agent_aborted, agent_immediate, agent_slow);
      agent_done = 1'b1;
    end
  end

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted,
                            input bit immediate = 1'b0, input bit slow = 1'b0);
    agent_we = we;
    agent_addr = addr;
    agent_wdata = data;
    agent_immediate = immediate;
    agent_slow = slow;
    agent_done = 1'b0;
    agent_go = 1'b1;
    wait (agent_done);
    rdata = agent_rdata;
    aborted = agent_aborted;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, addr, '0, data, aborted);
  endtask

  // REGISTER SCRIPTS
  // Writes and checked reads are queued and then run through one call of
  // the master, which keeps the simulator's generated code small.
  localparam int MAX_SCRIPT = 96;
  logic [40:0] script [MAX_SCRIPT];               // write flag, address, data or expected value
  int          script_n = 0;

  function automatic void queue_write(logic [7:0] addr, logic [31:0] data);
    script[script_n % MAX_SCRIPT] = {1'b1, addr, data};
    script_n++;
  endfunction

  function automatic void queue_expect(logic [7:0] addr, logic [31:0] expected);
    script[script_n % MAX_SCRIPT] = {1'b0, addr, expected};
    script_n++;
  endfunction

  task automatic run_script(input string label);
    logic [31:0] data;
    bit aborted;
    if (script_n > MAX_SCRIPT)
      fail("register script too long");
    for (int k = 0; k < script_n && k < MAX_SCRIPT; k++) begin
      reg_access(script[k][40], script[k][39:32], script[k][31:0], data, aborted);
      if (!script[k][40] && data !== script[k][31:0])
        fail($sformatf("%s, step %0d: register 0x%02h reads %h, expected %h", label, k, script[k][39:32], data, script[k][31:0]));
    end
    script_n = 0;
  endtask

  // CASE FILES
  logic [31:0] meta     [0:7];
  logic [63:0] wb_mem   [0:MAX_WB-1];
  logic [95:0] ev_mem   [0:MAX_EV-1];
  logic [55:0] sym_mem  [0:MAX_SYM-1];
  logic [39:0] srch_mem [0:MAX_SRCH-1];
  bit          sym_dropped [0:MAX_SYM-1];
  int          ev_seg   [0:MAX_EV-1];

  int n_wb;
  int n_ev;
  int n_sym;
  int n_srch;
  int n_seg;
  bit case_run = 1'b0;
  bit srch_checked;
  int num_fingers;

  function automatic logic [31:0] ev_period(int i);
    return ev_mem[i][95:64];
  endfunction

  function automatic logic [7:0] ev_kind(int i);
    return ev_mem[i][63:56];
  endfunction

  function automatic logic [7:0] ev_a8(int i);
    return ev_mem[i][55:48];
  endfunction

  function automatic logic [15:0] ev_a16(int i);
    return ev_mem[i][47:32];
  endfunction

  function automatic logic [31:0] ev_data(int i);
    return ev_mem[i][31:0];
  endfunction

  function automatic longint sym_period(int i);
    return longint'(sym_mem[i][51:20]);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // SEGMENTS
  longint t7              [0:MAX_SEG-1];
  bit     t7_known        [0:MAX_SEG-1];
  bit     seg_open        [0:MAX_SEG-1];
  bit     pre_regs_done   [0:MAX_SEG-1];
  bit     stream_arm      [0:MAX_SEG-1];
  longint stream_earliest [0:MAX_SEG-1];
  int     sym_first       [0:MAX_SEG];
  int     sym_end         [0:MAX_SEG];
  int     srch_first      [0:MAX_SEG];
  int     srch_end        [0:MAX_SEG];

  function automatic longint pstart(int s, longint p);
    return t7[s] + 16 + 36 * p;
  endfunction

  // chips of a segment that take a register write between their samples
  bit     step_chip [longint];

  function automatic longint step_key(int s, longint k);
    return (longint'(s) << 32) + k;
  endfunction

  task automatic load_case(output bit ok);
    string dir;
    int seg;
    ok = 1'b0;
    dir = {"tests/cases/", test_name, "/"};
    foreach (meta[i])
      meta[i] = '0;
    if (!file_exists({dir, "meta.hex"})) begin
      fail($sformatf("case files for %s not found under %s", test_name, dir));
      return;
    end
    $readmemh({dir, "meta.hex"}, meta);
    n_wb = int'(meta[0]);
    n_ev = int'(meta[1]);
    n_sym = int'(meta[2]);
    n_srch = int'(meta[3]);
    if (n_wb > MAX_WB || n_ev > MAX_EV || n_sym > MAX_SYM || n_srch > MAX_SRCH || n_ev == 0) begin
      fail($sformatf("case %s: counts out of range in meta.hex (%0d %0d %0d %0d)", test_name, n_wb, n_ev, n_sym, n_srch));
      return;
    end
    if (meta[5] > 2) begin
      fail($sformatf("case %s: unknown wideband timing mode %0d", test_name, meta[5]));
      return;
    end
    if (n_wb > 0)
      $readmemh({dir, "wb.hex"}, wb_mem, 0, n_wb - 1);
    $readmemh({dir, "events.hex"}, ev_mem, 0, n_ev - 1);
    if (n_sym > 0)
      $readmemh({dir, "syms.hex"}, sym_mem, 0, n_sym - 1);
    if (n_srch > 0)
      $readmemh({dir, "srch.hex"}, srch_mem, 0, n_srch - 1);
    srch_checked = n_srch > 0;

    // segment of every event
    seg = 0;
    for (int i = 0; i < n_ev; i++) begin
      if (ev_kind(i) < EV_REG_WRITE || ev_kind(i) > EV_CHIP_WRITE) begin
        fail($sformatf("case %s: event %0d has unknown kind %02h", test_name, i, ev_kind(i)));
        return;
      end
      ev_seg[i] = seg;
      if (ev_kind(i) == EV_CHIP_WRITE) begin
        if (meta[5] != 0 || ev_period(i) < 3) begin
          fail($sformatf("case %s: event %0d writes between the samples of chip %0d in timing mode %0d",
                         test_name, i, ev_period(i), meta[5]));
          return;
        end
        step_chip[step_key(seg, longint'(ev_period(i)))] = 1'b1;
      end
      if (ev_kind(i) == EV_RESET)
        seg++;
    end
    n_seg = seg + 1;
    if (n_seg > MAX_SEG) begin
      fail($sformatf("case %s: %0d segments, at most %0d", test_name, n_seg, MAX_SEG));
      return;
    end

    // expected outputs of every segment, in file order
    for (int s = 0; s <= n_seg; s++) begin
      sym_first[s] = n_sym;
      sym_end[s] = n_sym;
      srch_first[s] = n_srch;
      srch_end[s] = n_srch;
    end
    for (int i = n_sym - 1; i >= 0; i--) begin
      int s;
      s = int'(sym_mem[i][55:52]);
      if (s >= n_seg || (i > 0 && int'(sym_mem[i-1][55:52]) > s)) begin
        fail($sformatf("case %s: symbol %0d has segment %0d out of order", test_name, i, s));
        return;
      end
      sym_first[s] = i;
    end
    for (int s = n_seg - 1; s >= 0; s--)
      if (sym_first[s] > sym_first[s+1])
        sym_first[s] = sym_first[s+1];
    for (int s = 0; s < n_seg; s++)
      sym_end[s] = sym_first[s+1];
    for (int i = n_srch - 1; i >= 0; i--) begin
      int s;
      s = int'(srch_mem[i][39:36]);
      if (s >= n_seg || (i > 0 && int'(srch_mem[i-1][39:36]) > s)) begin
        fail($sformatf("case %s: searcher word %0d has segment %0d out of order", test_name, i, s));
        return;
      end
      srch_first[s] = i;
    end
    for (int s = n_seg - 1; s >= 0; s--)
      if (srch_first[s] > srch_first[s+1])
        srch_first[s] = srch_first[s+1];
    for (int s = 0; s < n_seg; s++)
      srch_end[s] = srch_first[s+1];

    mark_dropped();
    ok = 1'b1;
  endtask

  // Of the symbols made while sym_ready is held low, the first KEEP leave
  // once it rises again and the rest are lost in the full FIFO.
  int n_dropped;

  task automatic mark_dropped();
    n_dropped = 0;
    for (int i = 0; i < MAX_SYM; i++)
      sym_dropped[i] = 1'b0;
    for (int i = 0; i < n_ev; i++) begin
      if (ev_kind(i) == EV_READY && ev_a8(i) == 8'd2) begin
        int s;
        longint hold_from;
        longint hold_to;
        int kept;
        s = ev_seg[i];
        hold_from = ev_period(i) == PRE_STREAM ? 0 : longint'(ev_period(i));
        hold_to = NEVER;
        for (int j = i + 1; j < n_ev && ev_seg[j] == s; j++)
          if (ev_kind(j) == EV_READY && ev_period(j) != PRE_STREAM) begin
            hold_to = longint'(ev_period(j));
            break;
          end
        kept = 0;
        for (int k = sym_first[s]; k < sym_end[s]; k++)
          if (sym_period(k) >= hold_from && sym_period(k) < hold_to) begin
            kept++;
            if (kept > KEEP) begin
              sym_dropped[k] = 1'b1;
              n_dropped++;
            end
          end
      end
    end
  endtask

  // WIDEBAND STREAM
  // Mode 0 sends a fixed 4/5 spacing, eight samples in 36 cycles. Mode 1 puts
  // the last sample of chip k at t7 + 36k + e, with e stepping 8, 4, 2, -2,
  // -6, -7, -8 and back to 8: the spacing is 4 wherever e falls by 4, and the
  // single jump from -8 to +8 takes the slack, so both ends of the phase bound
  // are met with the densest spacing allowed. Mode 2 is mode 1 until
  // burst_period, then one sample every cycle.
  //
  // Around a chip k that takes a register write between its samples 8k+3 and
  // 8k+7, mode 0 ends chips k-2 and k-1 early (e = -4, -8), leaves 24 cycles
  // between samples 8k+3 and 8k+4 so that chip k ends at e = +8, and comes
  // back through e = +4 and 0. The write then has 36 cycles to land, and the
  // contract still holds.
  //
  // Mode 3 belongs to the buffer trials: three nominal chips, then three
  // chips of samples in consecutive cycles from t7 + 94 + trial_delta.
  int     wb_mode = 0;
  longint burst_period = NEVER;
  int     stream_seg = 0;
  bit     stream_on = 1'b0;
  longint stream_stop = NEVER;
  int     wb_line = 0;
  int     sample_index;
  longint sample0_cycle;
  longint next_sample;
  bit     lfsr_source = 1'b0;
  logic [31:0] lfsr_seed = 32'h0bad_5eed;
  logic [31:0] lfsr;
  int     lfsr_left;
  longint junk_from = -100;
  int     samples_sent = 0;
  longint burst_cycle;
  int     trial_delta = 0;
  longint watch_index = -1;                       // sample whose drive time is noted
  real    watch_time;

  function automatic int nominal_offset(int j);
    case (j)
      0: return 0;
      1: return 4;
      2: return 9;
      3: return 13;
      4: return 18;
      5: return 22;
      6: return 27;
      default: return 31;
    endcase
  endfunction

  function automatic int phase_error(longint k);
    if (k == 0)
      return 0;
    case ((k - 1) % 7)
      0: return 8;
      1: return 4;
      2: return 2;
      3: return -2;
      4: return -6;
      5: return -7;
      default: return -8;
    endcase
  endfunction

  // mode 0 around a register write between the samples of a chip
  function automatic longint shaped_time(longint k, int j, longint nominal);
    longint base;
    base = t7[stream_seg] + 36 * k;
    if (step_chip.exists(step_key(stream_seg, k + 2)))
      return base - 4 - 4 * (7 - j);
    if (step_chip.exists(step_key(stream_seg, k + 1)))
      return base - 8 - 4 * (7 - j);
    if (step_chip.exists(step_key(stream_seg, k)))
      return j <= 3 ? base - 36 - 8 + 4 * (j + 1) : base + 8 - 4 * (7 - j);
    if (step_chip.exists(step_key(stream_seg, k - 1)))
      return base + 4 - 4 * (7 - j);
    if (step_chip.exists(step_key(stream_seg, k - 2)))
      return base - 4 * (7 - j);
    return nominal;
  endfunction

  function automatic longint sample_time(int i, longint now);
    longint k;
    int j;
    longint chip_start;
    longint chip_end;
    longint when;
    k = i / 8;
    j = i % 8;
    if (wb_mode == 3 && i >= 24) begin
      when = t7[stream_seg] + 94 + trial_delta + (i - 24);
    end else if (wb_mode == 0 || wb_mode == 3 || k == 0) begin
      when = sample0_cycle + 36 * k + nominal_offset(j);
      if (wb_mode == 0 && k > 0)
        when = shaped_time(k, j, when);
    end else begin
      chip_start = t7[stream_seg] + 36 * (k - 1) + phase_error(k - 1);
      chip_end = t7[stream_seg] + 36 * k + phase_error(k);
      when = chip_start + (chip_end - chip_start - 28) + 4 * j;
    end
    if (wb_mode == 2 && t7_known[stream_seg]) begin
      burst_cycle = pstart(stream_seg, burst_period);
      if (when >= burst_cycle)
        when = now + 1 > burst_cycle ? now + 1 : burst_cycle;
    end
    return when;
  endfunction

  function automatic logic [63:0] lfsr_sample();
    logic [63:0] word;
    for (int a = 0; a < 4; a++) begin
      lfsr = xorshift(lfsr);
      // about +-2000, so the decimator output stays well inside 8 bits
      word[16*a +: 16] = 16'($signed(lfsr[12:0]) >>> 1);
    end
    return word;
  endfunction

  always @(posedge clk) begin
    longint now;
    logic [63:0] word;
    now = cycle + 1;
    wb_valid <= 1'b0;

    if (!stream_on && stream_arm[stream_seg] && !t7_known[stream_seg] && now >= stream_earliest[stream_seg]) begin
      stream_on = 1'b1;
      sample_index = 0;
      sample0_cycle = now;
      next_sample = now;
      lfsr = lfsr_seed;
    end
    if (stream_on && (now >= stream_stop || (!lfsr_source && wb_line >= n_wb) || (lfsr_source && lfsr_left <= 0)))
      stream_on = 1'b0;

    if (stream_on && now == next_sample) begin
      if (lfsr_source) begin
        word = lfsr_sample();
        lfsr_left--;
      end else begin
        word = wb_mem[wb_line];
        wb_line++;
      end
      wb_valid <= 1'b1;
      {wb_ant0_i, wb_ant0_q, wb_ant1_i, wb_ant1_q} <= word;
      if (sample_index == 7) begin
        t7[stream_seg] = now;
        t7_known[stream_seg] = 1'b1;
      end
      if (sample_index == watch_index)
        watch_time = $realtime;
      sample_index++;
      samples_sent++;
      next_sample = sample_time(sample_index, now);
    end else if (now == junk_from || now == junk_from + 1) begin
      wb_valid <= 1'b1;
      {wb_ant0_i, wb_ant0_q, wb_ant1_i, wb_ant1_q} <= 64'h7fff_8001_7fff_8001;
    end
  end

  // SYMBOL CHECKER AND SYM_READY
  // While sym_ready is held low, it is still raised until every symbol made
  // before the hold has left, so the FIFO starts the hold empty.
  int     rx_seg = 0;
  int     sym_ptr = 0;
  int     sym_got = 0;
  int     sym_ignored = 0;
  int     sym_missing = 0;
  bit     sym_closed = 1'b0;
  int     ready_mode = 0;
  int     hold_ptr = 0;
  logic [31:0] ready_rng = 32'h2545_f491;
  bit     end_armed = 1'b0;
  longint end_cycle = NEVER;
  longint end_period = NEVER;
  int     reset_seg = -1;
  longint reset_period;

  // reset_both recordings: slot 0 before the resets, slot 1 after
  int     rec_slot = -1;
  longint rec_until = NEVER;
  logic [18:0] rec_sym [0:1][0:MAX_REC-1];
  longint rec_sym_at [0:1][0:MAX_REC-1];
  int     rec_sym_n [0:1];
  logic [33:0] rec_word [0:1][0:MAX_REC-1];
  longint rec_word_at [0:1][0:MAX_REC-1];
  int     rec_word_n [0:1];
  bit     expect_quiet = 1'b0;

  function automatic bit beyond_contract(int s);
    return wb_mode == 2 && t7_known[s] && cycle >= pstart(s, burst_period);
  endfunction

  function automatic void take_symbol();
    logic [55:0] expected;
    logic [19:0] got;
    got = {sym_user, sym_chan, 1'b0, sym_i, sym_q};
    if (expect_quiet)
      fail($sformatf("symbol %h while the block should be idle", got));
    if (!case_run) begin
      if (rec_slot >= 0 && cycle < rec_until && rec_sym_n[rec_slot] < MAX_REC) begin
        rec_sym[rec_slot][rec_sym_n[rec_slot]] = {got[19:17], got[15:0]};
        rec_sym_at[rec_slot][rec_sym_n[rec_slot]] = cycle - t7[rec_slot];
        rec_sym_n[rec_slot]++;
      end
      return;
    end
    if (sym_closed)
      return;
    while (sym_ptr < sym_end[rx_seg] && sym_dropped[sym_ptr])
      sym_ptr++;
    if (sym_ptr >= sym_end[rx_seg]) begin
      if (beyond_contract(rx_seg))
        sym_ignored++;
      else
        fail($sformatf("extra symbol user %0d chan %0d i %h q %h in segment %0d", sym_user, sym_chan, sym_i, sym_q, rx_seg));
      return;
    end
    expected = sym_mem[sym_ptr];
    if (got !== expected[19:0])
      fail($sformatf("symbol %0d (segment %0d, period %0d): got user %0d chan %0d i %h q %h, expected user %0d chan %0d i %h q %h",
                     sym_ptr, rx_seg, sym_period(sym_ptr), sym_user, sym_chan, sym_i, sym_q,
                     expected[19:18], expected[17], expected[15:8], expected[7:0]));
    else if (t7_known[rx_seg] && cycle < pstart(rx_seg, sym_period(sym_ptr)))
      fail($sformatf("symbol %0d left before period %0d began", sym_ptr, sym_period(sym_ptr)));
    sym_ptr++;
    sym_got++;
  endfunction

  // Every symbol of the segment made before period last_period has left.
  function automatic void close_symbols(int s, longint last_period);
    for (int i = sym_ptr; i < sym_end[s]; i++)
      if (!sym_dropped[i] && sym_period(i) < last_period) begin
        sym_missing++;
        if (sym_missing <= 5)
          fail($sformatf("symbol %0d of segment %0d (period %0d) never arrived", i, s, sym_period(i)));
        else
          errors++;
      end
  endfunction

  always @(posedge clk) begin
    if (reset_applied && sym_valid && sym_ready)
      take_symbol();

    if (case_run && reset_seg == rx_seg && !rst_n) begin
      close_symbols(rx_seg, reset_period);
      rx_seg++;
      sym_ptr = sym_first[rx_seg];
    end
    if (case_run && end_armed && !sym_closed && cycle >= end_cycle - 1) begin
      close_symbols(rx_seg, end_period);
      sym_closed = 1'b1;
    end

    case (ready_mode)
      2: sym_ready <= sym_ptr < hold_ptr;
      1: begin
        ready_rng = xorshift(ready_rng);
        sym_ready <= ready_rng[7];
      end
      default: sym_ready <= 1'b1;
    endcase
  end

  // SEARCHER CHECKER
  int     srch_seg = 0;
  int     srch_ptr = 0;
  int     srch_got = 0;
  int     srch_seen = 0;
  int     srch_ignored = 0;
  int     srch_missing = 0;
  bit     srch_closed = 1'b0;
  longint figure_first = -1;
  longint figure_last = -1;
  longint figure_chips = 0;

  function automatic void take_word();
    logic [39:0] expected;
    longint chip;
    int w;
    srch_seen++;
    if (expect_quiet)
      fail($sformatf("searcher word %h while the block should be idle", srch_res_data));
    if (!case_run) begin
      if (rec_slot >= 0 && rec_word_n[rec_slot] < MAX_REC && cycle < rec_until) begin
        rec_word[rec_slot][rec_word_n[rec_slot]] = {srch_res_sof, srch_res_ant, srch_res_data};
        rec_word_at[rec_slot][rec_word_n[rec_slot]] = cycle - t7[rec_slot];
        rec_word_n[rec_slot]++;
      end
      return;
    end
    if (!srch_checked || srch_closed)
      return;
    if (srch_ptr >= srch_end[srch_seg]) begin
      if (beyond_contract(srch_seg))
        srch_ignored++;
      else
        fail($sformatf("extra searcher word %h in segment %0d", srch_res_data, srch_seg));
      return;
    end
    expected = srch_mem[srch_ptr];
    w = srch_ptr - srch_first[srch_seg];
    chip = w / 2;
    if ({srch_res_sof, srch_res_ant, srch_res_data} !== expected[33:0])
      fail($sformatf("searcher word %0d (segment %0d, chip %0d): got sof %0d ant %0d %h, expected sof %0d ant %0d %h",
                     w, srch_seg, chip, srch_res_sof, srch_res_ant, srch_res_data, expected[33], expected[32], expected[31:0]));
    else if (t7_known[srch_seg] && (cycle < pstart(srch_seg, chip + 452) || cycle >= pstart(srch_seg, chip + 453)))
      fail($sformatf("searcher word of chip %0d outside period %0d", chip, chip + 452));
    if (srch_seg == 0 && !srch_res_ant) begin
      if (figure_first < 0)
        figure_first = cycle;
      figure_last = cycle;
      figure_chips = chip;
    end
    srch_ptr++;
    srch_got++;
  endfunction

  function automatic void close_words(int s, longint last_period);
    for (int i = srch_ptr; i < srch_end[s]; i++)
      if ((i - srch_first[s]) / 2 + 452 < last_period) begin
        srch_missing++;
        if (srch_missing <= 5)
          fail($sformatf("searcher word %0d of segment %0d never arrived", i - srch_first[s], s));
        else
          errors++;
      end
  endfunction

  always @(posedge clk) begin
    if (reset_applied && srch_res_valid)
      take_word();

    if (case_run && reset_seg == srch_seg && !rst_n) begin
      if (srch_checked)
        close_words(srch_seg, reset_period);
      srch_seg++;
      srch_ptr = srch_first[srch_seg];
    end
    if (case_run && end_armed && !srch_closed && cycle >= end_cycle - 1) begin
      if (srch_checked)
        close_words(srch_seg, end_period);
      srch_closed = 1'b1;
    end
  end

  // CASE EVENTS
  int  reg_reads = 0;
  int  reg_writes = 0;
  int  assigns_sent = 0;
  longint reg_late_max = 0;
  bit  reg_done = 1'b0;
  bit  run_done = 1'b0;

  task automatic case_register_access(int i);
    logic [31:0] data;
    bit aborted;
    if (ev_kind(i) == EV_REG_WRITE) begin
      reg_access(1'b1, ev_a8(i), ev_data(i), data, aborted);
      reg_writes++;
    end else begin
      reg_access(1'b0, ev_a8(i), '0, data, aborted);
      reg_reads++;
      if (data !== ev_data(i))
        fail($sformatf("read of register 0x%02h in period %0d: got %h, expected %h",
                       ev_a8(i), ev_period(i), data, ev_data(i)));
    end
    if (aborted)
      fail($sformatf("register access of event %0d aborted", i));
  endtask

  // Register accesses are serialized in file order. Those before the stream
  // go first, then each waits for phase 0 of its period.
  task automatic register_process();
    for (int s = 0; s < n_seg; s++) begin
      wait (seg_open[s]);
      for (int i = 0; i < n_ev; i++)
        if (ev_seg[i] == s && ev_period(i) == PRE_STREAM && (ev_kind(i) == EV_REG_WRITE || ev_kind(i) == EV_REG_READ))
          case_register_access(i);
      pre_regs_done[s] = 1'b1;
      for (int i = 0; i < n_ev; i++)
        if (ev_seg[i] == s && ev_period(i) != PRE_STREAM && (ev_kind(i) == EV_REG_WRITE || ev_kind(i) == EV_REG_READ)) begin
          longint due;
          wait (t7_known[s]);
          due = pstart(s, longint'(ev_period(i)));
          goto_cycle(due);
          if (cycle - due > reg_late_max)
            reg_late_max = cycle - due;
          case_register_access(i);
        end else if (ev_seg[i] == s && ev_kind(i) == EV_CHIP_WRITE) begin
          chip_write(i);
        end
    end
    reg_done = 1'b1;
  endtask

  // The write starts once sample 8k+3 is on the pins, and its acknowledge
  // must be back before sample 8k+7 is driven. The request crosses a two-flop
  // synchronizer, so the write cannot reach the register before sample 8k+3
  // has been taken, and the acknowledge follows the write.
  int chip_writes = 0;

  task automatic chip_write(int i);
    longint k;
    logic [31:0] data;
    bit aborted;
    k = longint'(ev_period(i));
    wait (stream_seg == ev_seg[i] && t7_known[ev_seg[i]] && longint'(sample_index) >= 8 * k + 4);
    watch_index = 8 * k + 7;
    watch_time = 1.0e30;
    clk_step();
    reg_access(1'b1, ev_a8(i), ev_data(i), data, aborted);
    if (aborted || !(reg_ack_time < watch_time))
      fail($sformatf("write of 0x%02h between the samples of chip %0d: acknowledged after sample %0d was driven",
                     ev_a8(i), k, 8 * k + 7));
    watch_index = -1;
    chip_writes++;
    reg_writes++;
  endtask

  // Assignments before the stream go one per cycle once the register writes
  // are done, the others at the phase of their period that the case gives.
  // Words due in the same cycle go out in consecutive cycles. Those before
  // the stream go out from cycle 3 after the reset that opens the segment,
  // the first cycle in which the port takes a word. A segment after the first
  // opens as rst_n rises.
  task automatic assign_process();
    longint released;
    for (int s = 0; s < n_seg; s++) begin
      if (s == 0)
        @(posedge rst_n);
      else
        wait (seg_open[s]);
      released = cycle;
      goto_cycle(released + 2);
      for (int i = 0; i < n_ev; i++)
        if (ev_seg[i] == s && ev_period(i) == PRE_STREAM && ev_kind(i) == EV_ASSIGN) begin
          srch_fa_valid = 1'b1;
          srch_fa_data = ev_data(i);
          assigns_sent++;
          clk_step();
        end
      srch_fa_valid = 1'b0;
      wait (seg_open[s] && pre_regs_done[s]);
      stream_arm[s] = 1'b1;
      for (int i = 0; i < n_ev; i++)
        if (ev_seg[i] == s && ev_period(i) != PRE_STREAM && ev_kind(i) == EV_ASSIGN) begin
          longint due;
          longint phase;
          if (!t7_known[s]) begin
            wait (t7_known[s]);
            clk_step();
          end
          due = pstart(s, longint'(ev_period(i))) + longint'(ev_a8(i));
          if (srch_fa_valid) begin
            clk_step();
            srch_fa_valid = 1'b0;
          end
          if (due > cycle)
            goto_cycle(due);
          srch_fa_valid = 1'b1;
          srch_fa_data = ev_data(i);
          assigns_sent++;

          // a word that slips past phase 30 would count a period later
          phase = cycle - pstart(s, longint'(ev_period(i)));
          if (phase > 35 || (phase >= 31) != (ev_a8(i) >= 8'd31))
            fail($sformatf("assignment %0d for phase %0d of period %0d went out in phase %0d",
                           i, ev_a8(i), ev_period(i), phase));
        end
      if (srch_fa_valid) begin
        clk_step();
        srch_fa_valid = 1'b0;
      end
    end
  endtask

  task automatic apply_ready(int i);
    int s;
    longint from;
    s = ev_seg[i];
    from = ev_period(i) == PRE_STREAM ? 0 : longint'(ev_period(i));
    if (ev_a8(i) == 8'd1)
      ready_rng = {16'h9e37, ev_a16(i)} ^ 32'h0000_5bd1;
    if (ev_a8(i) == 8'd2) begin
      hold_ptr = sym_end[s];
      for (int k = sym_first[s]; k < sym_end[s]; k++)
        if (sym_period(k) >= from) begin
          hold_ptr = k;
          break;
        end
    end
    if (ev_a8(i) > 8'd2)
      fail($sformatf("event %0d: unknown sym_ready mode %0d", i, ev_a8(i)));
    ready_mode = int'(ev_a8(i));
  endtask

  // sym_ready modes, resets and the end of the run, in file order
  task automatic control_process();
    for (int i = 0; i < n_ev; i++) begin
      int s;
      logic [31:0] p;
      s = ev_seg[i];
      p = ev_period(i);
      if (ev_kind(i) != EV_READY && ev_kind(i) != EV_RESET && ev_kind(i) != EV_END)
        continue;
      if (p == PRE_STREAM) begin
        wait (seg_open[s]);
        if (ev_kind(i) == EV_READY)
          apply_ready(i);
        else
          fail($sformatf("event %0d: reset or end before the stream", i));
        continue;
      end
      wait (t7_known[s]);
      case (ev_kind(i))
        EV_READY: begin
          goto_cycle(pstart(s, longint'(p)));
          apply_ready(i);
        end
        EV_RESET: begin
          longint at;
          int length;
          int gap;
          at = pstart(s, longint'(p)) + longint'(ev_a8(i));
          length = int'(ev_a16(i));
          gap = int'(ev_data(i));
          if (length < 3 || gap < 3)
            fail($sformatf("event %0d: reset of %0d cycles with a gap of %0d", i, length, gap));
          stream_stop = at;
          goto_cycle(at);
          reset_period = longint'(p);
          reset_seg = s;
          rst_n = 1'b0;
          goto_cycle(at + length);
          rst_n = 1'b1;
          stream_seg = s + 1;
          stream_earliest[s + 1] = at + length + gap;
          stream_stop = NEVER;
          seg_open[s + 1] = 1'b1;
        end
        default: begin
          end_period = longint'(p);
          end_cycle = pstart(s, end_period + 1);
          end_armed = 1'b1;
          wait (sym_closed && srch_closed);
          run_done = 1'b1;
          return;
        end
      endcase
    end
    fail("events end without an END");
    run_done = 1'b1;
  endtask

  // BRING-UP
  // Both resets fall together after a few cycles of the start state. With
  // exact set, each lasts its minimum length, three periods of its own clock.
  task automatic power_on_reset(bit exact);
    repeat (2) clk_step();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #((exact ? 3.0 : 8.0) * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(exact ? 60.0 : 100.0);
        rst_reg_n = 1'b1;
      end
    join
    repeat (4) reg_step();
  endtask

  task automatic read_id(input string label);
    logic [31:0] id;
    reg_read(A_ID, id);
    if (id[31:8] !== 24'h4a5001 || id[7:0] < 8'd12 || id[7:0] > 8'd20)
      fail($sformatf("%s: ID reads %h", label, id));
    num_fingers = int'(id[7:0]);
  endtask

  function automatic logic [7:0] user_reg(int u, logic [7:0] offset);
    return A_USER + 8'(8 * u) + offset;
  endfunction

  task automatic check_reset_values(input string label);
    logic [7:0] unmapped [12] = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h0f, 8'h15, 8'h16, 8'h17, 8'h30, 8'h7f, 8'h81, 8'hff};
    queue_expect(A_ID, {24'h4a5001, 8'(num_fingers)});
    queue_expect(A_NCO_FREQ, 32'd0);
    queue_expect(A_EXT_CTRL, 32'd16);
    queue_expect(A_STATUS, 32'd0);
    queue_expect(A_DROP_COUNT, 32'd0);
    for (int u = 0; u < 4; u++)
      for (int o = 0; o <= 4; o++)
        queue_expect(user_reg(u, 8'(o)), 32'd0);
    foreach (unmapped[k])
      queue_expect(unmapped[k], 32'd0);
    run_script(label);
  endtask

  // CASE RUN
  task automatic run_case();
    bit ok;
    longint span;
    load_case(ok);
    if (!ok) begin
      finish_run();
      return;
    end
    case_run = 1'b1;
    wb_mode = int'(meta[5]);
    burst_period = wb_mode == 2 ? longint'(meta[6]) : NEVER;

    // watchdog from the case's own length
    span = 20000;
    for (int i = 0; i < n_ev; i++) begin
      if (ev_period(i) != PRE_STREAM && (ev_kind(i) == EV_RESET || ev_kind(i) == EV_END))
        span += 36 * (longint'(ev_period(i)) + 2) + 1000;
      if (ev_kind(i) == EV_REG_WRITE || ev_kind(i) == EV_REG_READ || ev_kind(i) == EV_ASSIGN)
        span += 60;
    end
    watchdog_limit = span + span / 4;

    fork
      assign_process();
    join_none
    power_on_reset(1'b0);
    read_id("after reset");
    if (num_fingers != int'(meta[4])) begin
      fail($sformatf("case %s was made for NUM_FINGERS %0d, the design has %0d", test_name, meta[4], num_fingers));
      finish_run();
      return;
    end

    seg_open[0] = 1'b1;
    fork
      register_process();
      control_process();
    join_none
    wait (run_done);
    wait (reg_done);

    if (meta[7][1]) begin
      logic [31:0] status;
      reg_read(A_STATUS, status);
      if (status !== 32'd0)
        fail($sformatf("STATUS reads %h at the end, expected 0", status));
    end

    if (meta[7][0]) begin
      if (figure_first < 0 || figure_chips < 1) begin
        fail("cycles_per_chip: no searcher span to measure");
      end else begin
        longint hundredths;
        hundredths = ((figure_last - figure_first) * 100 + figure_chips / 2) / figure_chips;
        $display("FIGURE cycles_per_chip %0d.%02d", hundredths / 100, hundredths % 100);
      end
    end

    summary = $sformatf("segments=%0d symbols=%0d/%0d dropped=%0d ignored=%0d searcher=%0d/%0d reads=%0d writes=%0d chip_writes=%0d assigns=%0d samples=%0d reg_late=%0d",
                        n_seg, sym_got, n_sym - n_dropped, n_dropped, sym_ignored + srch_ignored,
                        srch_got, n_srch, reg_reads, reg_writes, chip_writes, assigns_sent, samples_sent, reg_late_max);
    if (test_name == "jitter")
      run_buffer_trials();
    finish_run();
  endtask

  // BUFFER TRIALS
  // Beyond the contract only STATUS.wb_overflow is defined. After three
  // nominal chips, three chips come 8 cycles apart, in every one of 36
  // trials one cycle later in the period. By the plan's rules (write slots
  // at phases 24 and 33, two words, a word arriving as a slot frees the
  // buffer takes the freed place) a chip is lost in a fixed set of the 36
  // phases. The cycles from a chip's last sample to its word are not
  // specified, so the pattern must match that set turned by some number of
  // phases, one that the bench reports.
  localparam int TRIAL_SEG = MAX_SEG - 1;
  localparam int TRIALS    = 36;

  function automatic bit buffer_loses(int first);
    int held;
    bit lost;
    held = 0;
    lost = 1'b0;
    for (int t = first; t < first + 80; t++) begin
      bit slot;
      bit arrive;
      slot = (t % 36 == 24) || (t % 36 == 33);
      arrive = (t == first) || (t == first + 8) || (t == first + 16);
      if (slot && held > 0)
        held--;
      if (arrive) begin
        if (held == 2)
          lost = 1'b1;
        else
          held++;
      end
    end
    return lost;
  endfunction

  string trial_pattern;
  int    trial_turn = -1;

  task automatic buffer_trial(int delta, output bit lost);
    logic [31:0] status;
    stream_stop = 0;
    clk_step();
    rst_n = 1'b0;
    repeat (3) clk_step();
    rst_n = 1'b1;
    stream_stop = NEVER;
    stream_seg = TRIAL_SEG;
    t7_known[TRIAL_SEG] = 1'b0;
    stream_earliest[TRIAL_SEG] = cycle + 4;
    lfsr_source = 1'b1;
    lfsr_left = 48;
    trial_delta = delta;
    wb_mode = 3;
    stream_arm[TRIAL_SEG] = 1'b1;
    wait (t7_known[TRIAL_SEG]);
    goto_cycle(t7[TRIAL_SEG] + 94 + delta + 24 + 120);
    reg_read(A_STATUS, status);
    if (status[31:1] !== '0)
      fail($sformatf("buffer trial %0d: STATUS reads %h", delta, status));
    lost = status[0];
  endtask

  task automatic run_buffer_trials();
    bit seen [TRIALS];
    int lost_count;
    watchdog_limit = cycle + 40_000;
    lost_count = 0;
    trial_pattern = "";
    for (int d = 0; d < TRIALS; d++) begin
      buffer_trial(d, seen[d]);
      lost_count += seen[d];
      trial_pattern = {trial_pattern, seen[d] ? "1" : "0"};
    end
    for (int turn = 0; turn < TRIALS && trial_turn < 0; turn++) begin
      bit same;
      same = 1'b1;
      for (int d = 0; d < TRIALS; d++)
        if (seen[d] != buffer_loses((d + turn) % TRIALS))
          same = 1'b0;
      if (same)
        trial_turn = turn;
    end
    if (trial_turn < 0)
      fail($sformatf("buffer trials: wb_overflow in phases %s, which no turn of the buffer rules gives", trial_pattern));
    summary = $sformatf("%s buffer_trials=%0d lost=%0d turn=%0d", summary, TRIALS, lost_count, trial_turn);
  endtask

  // REGISTER MAP
  // Every writable field reads back, unused bits read zero, read-only and
  // unmapped addresses ignore writes, and a pending commit blocks its set.
  task automatic check_register_map();
    queue_write(A_NCO_FREQ, 32'ha5c3_0f96);
    queue_write(A_EXT_CTRL, 32'hffff_ffeb);
    for (int u = 0; u < 4; u++) begin
      queue_write(user_reg(u, O_CODE), 32'hff00_0000 | (32'h0013_57 << 4) | 32'(u));
      queue_write(user_reg(u, O_CONFIG), 32'hffff_000b | (32'(100 + u) << 8));
      queue_write(user_reg(u, O_WEIGHT), 32'hffff_0000 | (32'(16'h3c00) + 32'(u * 257)));
      queue_write(user_reg(u, O_SHIFT), 32'hffff_e0e0 | 32'h0000_0a05 | 32'(u));
    end
    queue_write(A_ID, 32'h1234_5678);
    queue_write(A_DROP_COUNT, 32'h0000_ffff);
    queue_write(A_STATUS, 32'hffff_ffff);
    queue_write(8'h05, 32'hdead_beef);
    queue_write(8'h81, 32'hdead_beef);
    queue_write(8'h91, 32'hdead_beef);
    queue_write(8'hff, 32'hdead_beef);

    queue_expect(A_NCO_FREQ, 32'ha5c3_0f96);
    queue_expect(A_EXT_CTRL, 32'h0000_000b);
    for (int u = 0; u < 4; u++) begin
      queue_expect(user_reg(u, O_CODE), (32'h0013_57 << 4) | 32'(u));
      queue_expect(user_reg(u, O_CONFIG), 32'h0000_000b | (32'(100 + u) << 8));
      queue_expect(user_reg(u, O_WEIGHT), 32'(16'h3c00) + 32'(u * 257));
      queue_expect(user_reg(u, O_SHIFT), 32'h0000_0a05 | 32'(u));
      queue_expect(user_reg(u, O_COMMIT), 32'd0);
    end
    queue_expect(A_ID, {24'h4a5001, 8'(num_fingers)});
    queue_expect(A_DROP_COUNT, 32'd0);
    queue_expect(A_STATUS, 32'd0);
    queue_expect(8'h05, 32'd0);
    queue_expect(8'h81, 32'd0);

    // with no stream a commit stays pending
    queue_write(user_reg(2, O_COMMIT), 32'd1);
    queue_expect(user_reg(2, O_COMMIT), 32'd1);
    queue_write(user_reg(2, O_CODE), 32'h0000_0abc);
    queue_expect(user_reg(2, O_CODE), (32'h0013_57 << 4) | 32'd2);
    queue_expect(A_STATUS, 32'd4);
    queue_write(user_reg(1, O_CODE), 32'h0000_0abc);
    queue_expect(user_reg(1, O_CODE), 32'h0000_0abc);
    queue_write(A_STATUS, 32'd3);
    queue_expect(A_STATUS, 32'd4);
    queue_write(A_STATUS, 32'd4);
    queue_expect(A_STATUS, 32'd0);
    run_script("register map");
  endtask

  // RST_REG_N ALONE
  // The reset falls 5 ns into clk_reg cycle `delay` of an access (counted
  // from the cycle reg_req rises; -1 is before it) and lasts exactly three
  // clk_reg cycles. The master is slow (reg_req falls a cycle after reg_ack
  // is seen), so the reset can meet every phase of the handshake, and the
  // next access starts in the first cycle after the reset. Two neighbours,
  // USER_CODE of user 0 and USER_SHIFT of user 3, must keep their values.
  int phase_count [5];                            // before, req, req+ack, ack only, after
  int took_new_first = -1;
  int kept_old_last = -1;

  task automatic reg_reset_trial(bit write, int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] code_value;
    logic [31:0] shift_value;
    logic [31:0] data;
    logic [31:0] seen_data;
    bit seen;
    bit done;
    bit aborted;
    int phase;

    old_value = random32();
    new_value = random32() ^ 32'h8000_0001;
    if (new_value == old_value)
      new_value = ~old_value;
    code_value = random32() & 32'h00ff_ffff;
    shift_value = 32'h0000_0a00 | (random32() & 32'h0000_1f07);
    queue_write(A_NCO_FREQ, old_value);
    queue_write(user_reg(0, O_CODE), code_value);
    queue_write(user_reg(3, O_SHIFT), shift_value);
    queue_expect(user_reg(3, O_SHIFT), shift_value);
    run_script("rst_reg_n trial setup");

    // access, and the reset in the chosen cycle
    seen = 1'b0;
    done = 1'b0;
    seen_data = '0;
    reg_step();
    while (reg_ack)
      reg_step();
    if (delay >= 0) begin
      reg_we = write;
      reg_addr = A_NCO_FREQ;
      reg_wdata = new_value;
      reg_req = 1'b1;
      for (int c = 1; c <= delay; c++) begin
        reg_step();
        if (reg_req && reg_ack && !seen) begin
          seen = 1'b1;
          seen_data = reg_rdata;
        end else if (reg_req && seen) begin
          reg_req = 1'b0;
          reg_we = ~write;
          reg_addr = 8'h5a;
          reg_wdata = ~new_value;
        end else if (!reg_req && !reg_ack) begin
          done = 1'b1;
        end
      end
    end
    #4.0;
    if (delay < 0)
      phase = 0;
    else if (done)
      phase = 4;
    else if (reg_req && !reg_ack)
      phase = 1;
    else if (reg_req)
      phase = 2;
    else
      phase = 3;
    phase_count[phase]++;
    rst_reg_n = 1'b0;

    // The master gives up and leaves a write of the neighbour on the pins,
    // which a port that loads its hold registers out of turn would take.
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b1;
    reg_addr = user_reg(0, O_CODE);
    reg_wdata = ~code_value;
    #59.0;
    rst_reg_n = 1'b1;

    // outcome, first access right after the reset
    if (write) begin
      if (delay < 0) begin
        reg_access(1'b1, A_NCO_FREQ, new_value, data, aborted, 1'b1);
        queue_expect(A_NCO_FREQ, new_value);
      end else begin
        reg_access(1'b0, A_NCO_FREQ, '0, data, aborted, 1'b1);
        if (phase >= 2 && data !== new_value)
          fail($sformatf("rst_reg_n in phase %0d of a write (cycle %0d): NCO_FREQ %h, expected the new %h", phase, delay, data, new_value));
        else if (phase == 1 && delay == 0 && data !== old_value)
          fail($sformatf("rst_reg_n as the write was raised: NCO_FREQ %h, expected the old %h", data, old_value));
        else if (phase == 1 && data !== old_value && data !== new_value)
          fail($sformatf("rst_reg_n in cycle %0d of a write: NCO_FREQ %h, neither old %h nor new %h", delay, data, old_value, new_value));
        if (phase == 1 && data === new_value && took_new_first < 0)
          took_new_first = delay;
        if (phase == 1 && data === old_value)
          kept_old_last = delay;
      end
    end else begin
      if (seen && seen_data !== old_value)
        fail($sformatf("read acknowledged before rst_reg_n returned %h, expected %h", seen_data, old_value));
      reg_access(1'b0, user_reg(0, O_CODE), '0, data, aborted, 1'b1);
      if (data !== code_value)
        fail($sformatf("first read after rst_reg_n (cycle %0d of a read): %h, expected %h", delay, data, code_value));
      queue_expect(A_NCO_FREQ, old_value);
    end
    queue_expect(user_reg(0, O_CODE), code_value);
    queue_expect(user_reg(3, O_SHIFT), shift_value);
    run_script($sformatf("after rst_reg_n in cycle %0d of a %s", delay, access_name(write)));
  endtask

  // RST_N ALONE
  // rst_n falls `delay` clk cycles after reg_req rises and lasts exactly three
  // clk cycles. The master keeps its request up, as for an ordinary access.
  // A write is never made after the reset, so NCO_FREQ always reads its reset
  // value. A read whose acknowledge the master saw before the fall returns the
  // old value. One still held at the fall is cut, made after the reset and
  // returns the reset value 0.
  int clk_trials_new = 0;
  int clk_trials_cleared = 0;
  event req_raised;

  task automatic clk_reset_trial(bit write, int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    real reset_time;
    real ack_time;
    bit aborted;

    old_value = random32() | 32'h0000_0100;
    new_value = random32() | 32'h0001_0000;
    queue_write(A_NCO_FREQ, old_value);
    queue_write(A_EXT_CTRL, 32'd7);
    queue_write(user_reg(1, O_WEIGHT), 32'h0000_5a5a);
    run_script("rst_n trial setup");

    fork
      begin
        reg_step();
        while (reg_ack)
          reg_step();
        -> req_raised;
        reg_access(write, A_NCO_FREQ, new_value, data, aborted, 1'b1);
        ack_time = reg_ack_time;
      end
      begin
        @(req_raised);
        repeat (delay) clk_step();
        clk_step();
        rst_n = 1'b0;
        reset_time = $realtime;
        repeat (3) clk_step();
        rst_n = 1'b1;
      end
    join
    repeat (2) reg_step();

    if (ack_time < reset_time)
      clk_trials_cleared++;
    else
      clk_trials_new++;
    if (write) begin
      reg_access(1'b0, A_NCO_FREQ, '0, data, aborted, 1'b1);
      if (data !== 32'd0)
        fail($sformatf("write cut by rst_n (cycle %0d): NCO_FREQ %h, expected the reset value", delay, data));
    end else begin
      if (ack_time < reset_time) begin
        if (data !== old_value)
          fail($sformatf("read acknowledged before rst_n (cycle %0d): %h, expected %h", delay, data, old_value));
      end else if (data !== 32'd0) begin
        fail($sformatf("read held across rst_n (cycle %0d): %h, expected the reset value 0", delay, data));
      end
      queue_expect(A_NCO_FREQ, 32'd0);
    end
    queue_expect(A_EXT_CTRL, 32'd16);
    queue_expect(user_reg(1, O_WEIGHT), 32'd0);
    run_script($sformatf("after rst_n in cycle %0d of a %s", delay, access_name(write)));
  endtask

  // USER_COMMIT CUT BY RST_N
  // rst_n falls `offset` ns into clk_reg cycle `delay` of a USER_COMMIT of
  // user 0 (counted from the cycle reg_req rises) and lasts three clk cycles.
  // The master is slow, as in the rst_reg_n trials. From the first cycle after
  // the commit's handshake, software writes user 0 again, and the rewrite must
  // take effect, with no commit left pending from before the reset. A commit
  // still waiting for its acknowledge when the reset ends must get it at the
  // fifth clk_reg edge after rst_n rises.
  int commit_trials = 0;
  int commit_late_acks = 0;
  int reg_edges_after_rst_n = 0;

  always @(posedge clk_reg)
    reg_edges_after_rst_n++;

  always @(posedge rst_n)
    reg_edges_after_rst_n = 0;

  // a clean start, with user 0 staged but not committed
  task automatic stage_user0(input string label);
    rst_n = 1'b0;
    repeat (3) clk_step();
    rst_n = 1'b1;
    queue_write(user_reg(0, O_CODE), 32'h0000_0a5c);
    queue_write(user_reg(0, O_CONFIG), 32'h0000_0201);
    queue_expect(user_reg(0, O_COMMIT), 32'd0);
    run_script(label);
  endtask

  // A commit left pending by the reset would turn the rewrite into
  // stage_busy and keep the old set.
  task automatic rewrite_user0(input string label);
    queue_write(user_reg(0, O_CODE), 32'h0000_1234);
    queue_write(user_reg(0, O_CONFIG), 32'h0000_0301);
    queue_write(user_reg(0, O_WEIGHT), 32'h0000_2030);
    queue_write(user_reg(0, O_SHIFT), 32'h0000_0304);
    queue_write(user_reg(0, O_COMMIT), 32'd1);
    queue_expect(A_STATUS, 32'd0);
    queue_expect(user_reg(0, O_CODE), 32'h0000_1234);
    queue_expect(user_reg(0, O_CONFIG), 32'h0000_0301);
    queue_expect(user_reg(0, O_WEIGHT), 32'h0000_2030);
    queue_expect(user_reg(0, O_SHIFT), 32'h0000_0304);
    queue_expect(user_reg(0, O_COMMIT), 32'd1);
    run_script(label);
  endtask

  task automatic commit_reset_trial(int delay, real offset);
    bit seen;
    bit reset_over;

    stage_user0("rst_n commit trial setup");
    reg_step();
    while (reg_ack)
      reg_step();
    seen = 1'b0;
    reset_over = 1'b0;
    reg_we = 1'b1;
    reg_addr = user_reg(0, O_COMMIT);
    reg_wdata = 32'd1;
    reg_req = 1'b1;
    fork
      begin
        while (1) begin
          reg_step();
          if (reg_req && reg_ack && !seen) begin
            seen = 1'b1;
            if (reset_over) begin
              commit_late_acks++;
              if (reg_edges_after_rst_n != 5)
                fail($sformatf("USER_COMMIT cut by rst_n in cycle %0d: reg_ack at clk_reg edge %0d after rst_n rose, expected 5",
                               delay, reg_edges_after_rst_n));
            end
          end else if (reg_req && seen) begin
            reg_req = 1'b0;
            reg_we = 1'b0;
            reg_addr = 8'h5a;
            reg_wdata = 32'hffff_ffff;
          end else if (!reg_req && !reg_ack) begin
            break;
          end
        end
      end
      begin
        repeat (delay) reg_step();
        #(offset - 1.0);
        rst_n = 1'b0;
        #(3.0 * period_ns);
        rst_n = 1'b1;
        reset_over = !seen;
        commit_trials++;
      end
    join

    rewrite_user0($sformatf("rewrite after rst_n %0.0f ns into cycle %0d of a USER_COMMIT", offset, delay));
  endtask

  // REGISTER PORT WATCH
  // Checked half a nanosecond after every clk_reg edge of reset_reg. reg_ack
  // rises only for a request that is up at the edge, never while rst_n is low
  // and never before the fifth edge after rst_n rises. reg_rdata changes only
  // where reg_ack rises for a read, or at an edge where a read cut by rst_n
  // takes its value: the read is up, reg_ack is low at this edge and the one
  // before, and rst_n fell within the two clk_reg cycles that end at this
  // edge. Edges from a fall of rst_reg_n to the first edge after its rise are
  // left to the rst_reg_n trials. Where rst_n rises less than 1 ns after a
  // clk_reg edge, the port may take the rise at that edge, so an acknowledge
  // at edge 4 is then accepted.
  bit          port_watch = 1'b0;
  bit          port_judged = 1'b0;
  int          port_edges = 0;
  int          read_acks = 0;
  int          rdata_cut_reads = 0;
  bit          ack_before = 1'b0;
  logic [31:0] rdata_before;
  bit          reg_reset_pulsed = 1'b0;
  real         clk_reg_rise_time = 0.0;
  bit          rise_near_edge = 1'b0;
  int          rst_n_falls = 0;
  int          falls_at_edge [2] = '{0, 0};     // rst_n falls counted at the last two clk_reg edges

  always @(negedge rst_reg_n)
    reg_reset_pulsed = 1'b1;

  // A pulse can fall and rise between two clk_reg edges.
  always @(negedge rst_n)
    rst_n_falls++;

  always @(posedge rst_n)
    rise_near_edge = $realtime - clk_reg_rise_time < 1.0;

  always @(posedge clk_reg) begin
    bit req_up;
    bit read_up;
    bit fell_lately;
    bit rose;
    clk_reg_rise_time = $realtime;
    req_up = reg_req;
    read_up = reg_req && !reg_we;
    fell_lately = rst_n_falls != falls_at_edge[1];
    falls_at_edge[1] = falls_at_edge[0];
    falls_at_edge[0] = rst_n_falls;
    #0.5;
    rose = reg_ack && !ack_before;
    if (port_watch && port_judged && rst_reg_n && !reg_reset_pulsed) begin
      port_edges++;
      if (rose && !req_up)
        fail("reg_ack rose while reg_req was low");
      if (rose && !rst_n)
        fail("reg_ack rose while rst_n was low");
      else if (rose && reg_edges_after_rst_n < (rise_near_edge ? 4 : 5))
        fail($sformatf("reg_ack rose at clk_reg edge %0d after rst_n rose, before edge 5", reg_edges_after_rst_n));
      if (rose && read_up)
        read_acks++;
      if (reg_rdata !== rdata_before && !reg_ack && !ack_before && read_up && fell_lately)
        rdata_cut_reads++;
      else if (reg_rdata !== rdata_before && !(rose && read_up))
        fail($sformatf("reg_rdata changed from %h to %h where reg_ack did not rise for a read", rdata_before, reg_rdata));
    end
    port_judged = port_watch;
    reg_reset_pulsed = !rst_reg_n;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // CLK PHASE
  // The phase of clk, in eighths of a clk period. The trials below pick
  // their clk_reg edge by it, so that rst_n falls at every phase of clk.
  real clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // clk phase at `at`, less than a clk period before now
  function automatic int clk_eighth(real at);
    real phase;
    int eighth;
    phase = at - clk_rise_time;
    if (phase < 0.0)
      phase += period_ns;
    eighth = int'($floor(phase * 8.0 / period_ns));
    return eighth > 7 ? 7 : eighth;
  endfunction

  // returns 0.1 ns after the first clk_reg edge at the given phase, reg_ack low
  task automatic wait_clk_eighth(int eighth);
    int found;
    found = -1;
    while (found != eighth) begin
      @(posedge clk_reg);
      #0.1;
      found = reg_ack ? -1 : clk_eighth($realtime - 0.1);
    end
  endtask

  // The master set up by the caller holds its request until reg_ack, which
  // must rise at the fifth clk_reg edge after rst_n rises, then lets it go.
  task automatic hold_until_ack(input string label);
    int waited;
    bit seen;
    seen = 1'b0;
    waited = 0;
    while (!seen && waited < 40) begin
      reg_step();
      waited++;
      if (reg_ack) begin
        seen = 1'b1;
        if (reg_edges_after_rst_n != 5)
          fail($sformatf("%s: reg_ack at clk_reg edge %0d after rst_n rose, expected 5", label, reg_edges_after_rst_n));
      end
    end
    if (!seen)
      fail($sformatf("%s: no reg_ack within 40 clk_reg cycles", label));
    reg_req = 1'b0;
    reg_we = ~reg_we;
    reg_addr = 8'h5a;
    reg_wdata = ~reg_wdata;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack && waited < 40);
    if (reg_ack)
      fail($sformatf("%s: reg_ack stayed high after reg_req fell", label));
  endtask

  // RST_N JUST AFTER A REQUEST
  // The master raises reg_req 0.1 ns after a clk_reg edge at a chosen clk
  // phase, and rst_n falls `gap` ns later for three clk cycles. The request
  // is first seen with rst_n low, so the access is cut. The master holds it,
  // the port acknowledges it at edge 5 without making it, and software then
  // rewrites user 0 or finds the register at its reset value.
  int late_commit_trials = 0;
  int late_commit_bad = 0;
  int late_write_trials = 0;
  int late_write_bad = 0;
  bit fall_eighths [8];                          // clk phases met by the fall of rst_n

  task automatic late_commit_trial(real gap, int eighth);
    string label;
    int errors_before;
    errors_before = errors;
    label = $sformatf("USER_COMMIT %0.2f ns before rst_n at clk phase %0d/8", gap, eighth);
    stage_user0("late commit setup");
    wait_clk_eighth(eighth);
    reg_we = 1'b1;
    reg_addr = user_reg(0, O_COMMIT);
    reg_wdata = 32'd1;
    reg_req = 1'b1;
    #(gap);
    rst_n = 1'b0;
    fall_eighths[clk_eighth($realtime)] = 1'b1;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    hold_until_ack(label);
    rewrite_user0({"rewrite after ", label});
    late_commit_trials++;
    late_commit_bad += errors != errors_before;
  endtask

  task automatic late_write_trial(logic [7:0] addr, real gap, int eighth);
    string label;
    logic [31:0] value;
    int errors_before;
    errors_before = errors;
    label = $sformatf("write of 0x%02h %0.2f ns before rst_n at clk phase %0d/8", addr, gap, eighth);
    value = (random32() & 32'h00ff_ffff) | 32'h0000_0100;
    wait_clk_eighth(eighth);
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = value;
    reg_req = 1'b1;
    #(gap);
    rst_n = 1'b0;
    fall_eighths[clk_eighth($realtime)] = 1'b1;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    hold_until_ack(label);
    queue_expect(addr, 32'd0);
    run_script({"after ", label});
    late_write_trials++;
    late_write_bad += errors != errors_before;
  endtask

  // TWO RESETS
  // rst_n falls 5 ns after a clk_reg edge at a chosen clk phase, for three
  // clk cycles. Just after edge `raise_edge` of its release the master raises
  // a USER_COMMIT of user 0, still before the port settles, and a second
  // rst_n falls `gap` ns later. The waiting request is cut again, and the
  // acknowledge and the rewrite follow the second reset as above.
  int double_trials = 0;
  int double_bad = 0;

  task automatic double_reset_trial(int raise_edge, real gap, int eighth);
    string label;
    int errors_before;
    errors_before = errors;
    label = $sformatf("USER_COMMIT raised after edge %0d of one rst_n, %0.2f ns before another", raise_edge, gap);
    stage_user0("two resets setup");
    wait_clk_eighth(eighth);
    #4.9;
    rst_n = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    repeat (raise_edge)
      reg_step();
    reg_we = 1'b1;
    reg_addr = user_reg(0, O_COMMIT);
    reg_wdata = 32'd1;
    reg_req = 1'b1;
    #(gap);
    rst_n = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    hold_until_ack(label);
    rewrite_user0({"rewrite after ", label});
    double_trials++;
    double_bad += errors != errors_before;
  endtask

  // REQUEST HELD OVER RST_N
  // The master sees reg_ack of an access at clk_reg edge A and keeps reg_req
  // up. rst_n falls `fall_after` ns after A for three clk cycles, and the
  // master lets go just after edge `release_edge` of its release (0 is 1 ns
  // after the release). The access is finished, so reg_ack never comes again
  // for it and a read is not made again. The next access, a read of ID,
  // starts as soon as the master sees reg_ack low. Falls at 90 and 170 ns
  // hold the acknowledged access for 4.5 and 8.5 clk_reg cycles. At 170 ns
  // the port settles the access eleven edges after reg_ack rose, where a
  // three-bit count of held edges would have wrapped to a small value.
  int held_trials = 0;
  int held_bad = 0;

  task automatic held_ack_trial(bit write, logic [7:0] addr, real fall_after, int release_edge);
    string label;
    logic [31:0] value;
    logic [31:0] data;
    bit aborted;
    bit again;
    int waited;
    int errors_before;
    errors_before = errors;
    label = $sformatf("%s of 0x%02h held over rst_n %0.0f ns after reg_ack, let go after edge %0d",
                      access_name(write), addr, fall_after, release_edge);
    value = (random32() & (addr == A_NCO_FREQ ? 32'hffff_ffff : 32'h0000_ffff)) | 32'h0000_0101;
    if (!write) begin
      queue_write(addr, value);
      run_script({"setup of ", label});
    end

    reg_step();
    while (reg_ack)
      reg_step();
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? value : 32'd0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!reg_ack && waited < 40);
    if (!reg_ack)
      fail($sformatf("%s: no reg_ack before the reset", label));
    else if (!write && reg_rdata !== value)
      fail($sformatf("%s: read %h before the reset, expected %h", label, reg_rdata, value));

    #(fall_after - 1.0);
    rst_n = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    again = 1'b0;
    if (release_edge == 0)
      #1.0;
    repeat (release_edge) begin
      reg_step();
      again |= reg_ack;
    end
    reg_req = 1'b0;
    reg_we = ~write;
    reg_addr = 8'h5a;
    reg_wdata = ~value;
    reg_step();
    again |= reg_ack;
    waited = 0;
    while (reg_ack && waited < 40) begin
      reg_step();
      waited++;
    end
    if (again)
      fail($sformatf("%s: reg_ack given again", label));
    if (!write && reg_rdata !== value)
      fail($sformatf("%s: reg_rdata %h, expected %h, so the read was made again", label, reg_rdata, value));

    reg_access(1'b0, A_ID, '0, data, aborted, 1'b1);
    if (data !== {24'h4a5001, 8'(num_fingers)})
      fail($sformatf("%s: the next read, of ID, returned %h", label, data));
    queue_expect(addr, 32'd0);
    queue_expect(A_EXT_CTRL, 32'd16);
    run_script({"after ", label});
    held_trials++;
    held_bad += errors != errors_before;
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    bit aborted;
    real started;
    int ack_cycles;
    int access_cycles;
    int eighths_met;
    real held_falls [4] = '{21.0, 30.0, 90.0, 170.0};   // rst_n fall after the seen reg_ack, ns

    watchdog_limit = 400_000;
    power_on_reset(1'b1);
    port_watch = 1'b1;
    read_id("after power-on reset");
    check_reset_values("after power-on reset");
    check_register_map();

    // length of a quiet access, in clk_reg cycles
    reg_step();
    started = $realtime;
    reg_access(1'b0, A_NCO_FREQ, '0, data, aborted, 1'b1);
    ack_cycles = int'((reg_ack_time - started) / 20.0 + 0.5);
    access_cycles = int'(($realtime - started) / 20.0 + 0.5);

    for (int delay = -1; delay <= access_cycles + 3; delay++)
      reg_reset_trial(1'b1, delay);
    for (int delay = -1; delay <= access_cycles + 3; delay++)
      reg_reset_trial(1'b0, delay);
    if (phase_count[2] == 0 || phase_count[3] == 0 || phase_count[1] == 0)
      fail($sformatf("rst_reg_n trials missed a handshake phase: %0d %0d %0d %0d %0d",
                     phase_count[0], phase_count[1], phase_count[2], phase_count[3], phase_count[4]));

    for (int delay = 0; delay <= (access_cycles + 4) * 3; delay++)
      clk_reset_trial(1'b1, delay);
    for (int delay = 0; delay <= (access_cycles + 4) * 3; delay += 3)
      clk_reset_trial(1'b0, delay);
    if (clk_trials_cleared == 0 || clk_trials_new == 0)
      fail($sformatf("rst_n trials: %0d acknowledged before the reset, %0d after", clk_trials_cleared, clk_trials_new));

    for (int delay = 0; delay <= access_cycles + 3; delay++) begin
      commit_reset_trial(delay, 5.0);
      commit_reset_trial(delay, 15.0);
    end
    if (commit_late_acks == 0)
      fail("USER_COMMIT trials: no acknowledge came after a reset");

    // rst_n 0 to 3.75 ns after a commit is raised, at every clk phase
    for (int step = 0; step < 16; step++)
      for (int eighth = 0; eighth < 8; eighth++)
        late_commit_trial(0.25 * step, eighth);
    for (int step = 1; step <= 4; step++)
      for (int eighth = 0; eighth < 8; eighth++) begin
        late_write_trial(A_NCO_FREQ, 0.1 * step, eighth);
        late_write_trial(user_reg(1, O_CODE), 0.1 * step, eighth);
      end
    eighths_met = 0;
    foreach (fall_eighths[k])
      eighths_met += fall_eighths[k];
    if (eighths_met != 8)
      fail($sformatf("rst_n after a request: fell at %0d of 8 clk phases", eighths_met));

    // The second fall and rise keep 1 ns from the clk_reg edges, which
    // leaves out the gaps between 16.3 and 20 ns.
    for (int raise_edge = 2; raise_edge <= 4; raise_edge++)
      for (int step = 0; step <= 14; step++)
        if (step != 7)
          double_reset_trial(raise_edge, 2.5 * step, double_trials % 8);

    // Every fall and rise of rst_n keeps 1 ns from the clk_reg edges. The
    // long holds run after all the short ones, so these keep their times.
    for (int hold = 0; hold < 2; hold++)
      for (int kind = 0; kind < 4; kind++)
        for (int fall = 2 * hold; fall < 2 * hold + 2; fall++)
          for (int release_edge = 0; release_edge <= 9; release_edge++)
            held_ack_trial(kind % 2 == 0, kind < 2 ? A_NCO_FREQ : user_reg(2, O_WEIGHT), held_falls[fall],
                           release_edge == 9 ? 40 : release_edge);

    if (port_edges == 0 || read_acks == 0)
      fail($sformatf("port watch: %0d clk_reg edges judged, %0d read acknowledges", port_edges, read_acks));

    summary = $sformatf("ack_after=%0d access=%0d reg_phases=%0d/%0d/%0d/%0d/%0d write_taken_from=%0d old_until=%0d clk_trials cleared=%0d held=%0d commit_trials=%0d commit_late_acks=%0d late_commit_ok=%0d/%0d late_write_ok=%0d/%0d fall_phases=%0d two_resets_ok=%0d/%0d held_over_ok=%0d/%0d watched_edges=%0d read_acks=%0d rdata_cut_reads=%0d",
                        ack_cycles, access_cycles, phase_count[0], phase_count[1], phase_count[2], phase_count[3], phase_count[4],
                        took_new_first, kept_old_last, clk_trials_cleared, clk_trials_new,
                        commit_trials, commit_late_acks, late_commit_trials - late_commit_bad, late_commit_trials,
                        late_write_trials - late_write_bad, late_write_trials, eighths_met,
                        double_trials - double_bad, double_trials, held_trials - held_bad, held_trials, port_edges, read_acks, rdata_cut_reads);
    finish_run();
  endtask

  // RESET_BOTH
  // Traffic from reset is recorded, both resets hit it together at their
  // minimum length with a register write in flight, and the same traffic
  // after the resets must give the same searcher words and symbols at the
  // same cycles after sample 7. Two samples sent in the first two cycles
  // after rst_n must not be taken, or every later chip would move.
  localparam int REC_CHIPS = 24;

  task automatic configure_traffic();
    queue_write(A_NCO_FREQ, 32'h0029_1a4c);
    queue_write(A_EXT_CTRL, 32'd15);
    queue_write(user_reg(0, O_CODE), 32'h001b_3c5d);
    queue_write(user_reg(0, O_CONFIG), 32'h0000_0001);
    queue_write(user_reg(0, O_WEIGHT), 32'h0000_2030);
    queue_write(user_reg(0, O_SHIFT), 32'h0000_0304);
    queue_write(user_reg(0, O_COMMIT), 32'd1);
    queue_write(user_reg(2, O_CODE), 32'h0000_4d21);
    queue_write(user_reg(2, O_CONFIG), 32'h0000_0005);
    queue_write(user_reg(2, O_WEIGHT), 32'h0000_1818);
    queue_write(user_reg(2, O_SHIFT), 32'h0000_0505);
    queue_write(user_reg(2, O_COMMIT), 32'd1);
    run_script("traffic setup");
    clk_step();
    for (int f = 0; f < 4; f++) begin
      srch_fa_valid = 1'b1;
      srch_fa_data = 32'(f) | 32'h20 | (32'(f % 2 == 0 ? 0 : 2) << 6) | (32'(f * 41 % 128) << 8);
      clk_step();
    end
    srch_fa_valid = 1'b0;
  endtask

  task automatic traffic(int slot);
    lfsr_source = 1'b1;
    lfsr_left = 8 * (452 + REC_CHIPS + 40);
    rec_slot = slot;
    rec_until = NEVER;
    stream_seg = slot;
    stream_earliest[slot] = 0;
    stream_arm[slot] = 1'b1;
    wait (t7_known[slot]);
    rec_until = pstart(slot, 452 + REC_CHIPS);
    goto_cycle(rec_until + 10);
  endtask

  task automatic run_reset_both();
    longint reset_at;
    int reg_delay;
    int settle;
    real offset;
    logic [31:0] data;
    bit aborted;
    bit write_aborted;

    watchdog_limit = 200_000;
    // the seed picks the samples and where in the traffic the resets fall
    rng_state = xorshift(32'h3c6e_f372 ^ 32'(seed));
    lfsr_seed = random32() | 32'd1;
    settle = int'(random32() % 72);
    power_on_reset(1'b1);
    read_id("after power-on reset");
    check_reset_values("after power-on reset");

    configure_traffic();
    traffic(0);
    if (rec_word_n[0] != 2 * REC_CHIPS)
      fail($sformatf("before the resets: %0d searcher words in %0d periods, expected %0d", rec_word_n[0], 452 + REC_CHIPS, 2 * REC_CHIPS));

    // both resets, with a write in flight, from the running state
    repeat (settle) clk_step();
    reg_delay = int'(random32() % 6);
    offset = real'(random32() % 1000) / 1000.0 * period_ns / 2.0;
    fork
      begin
        reg_access(1'b1, user_reg(3, O_WEIGHT), 32'h0000_7777, data, aborted);
        write_aborted = aborted;
      end
      begin
        reg_step();
        while (!reg_req)
          reg_step();
        repeat (reg_delay) reg_step();
        clk_step();
        reset_at = cycle;
        junk_from = reset_at + 3;
        #(offset);
        rst_n = 1'b0;
        rst_reg_n = 1'b0;
        stream_stop = 0;
        rec_slot = -1;
        expect_quiet = 1'b1;
        fork
          begin
            #60.0;
            rst_reg_n = 1'b1;
          end
          begin
            goto_cycle(reset_at + 3);
            #(offset);
            rst_n = 1'b1;
          end
        join_none
      end
    join
    wait (rst_reg_n);
    reg_access(1'b0, A_ID, '0, data, aborted, 1'b1);
    if (data !== {24'h4a5001, 8'(num_fingers)})
      fail($sformatf("first access after both resets: ID reads %h", data));
    wait (rst_n);
    stream_stop = NEVER;
    check_reset_values("after both resets");
    repeat (600) clk_step();
    expect_quiet = 1'b0;

    configure_traffic();
    traffic(1);

    // same traffic, same outputs
    if (rec_word_n[1] != rec_word_n[0])
      fail($sformatf("after the resets: %0d searcher words, before %0d", rec_word_n[1], rec_word_n[0]));
    for (int k = 0; k < rec_word_n[0] && k < rec_word_n[1]; k++)
      if (rec_word[1][k] !== rec_word[0][k] || rec_word_at[1][k] != rec_word_at[0][k])
        fail($sformatf("searcher word %0d: after the resets %h at %0d, before %h at %0d",
                       k, rec_word[1][k], rec_word_at[1][k], rec_word[0][k], rec_word_at[0][k]));
    if (rec_sym_n[1] != rec_sym_n[0])
      fail($sformatf("after the resets: %0d symbols, before %0d", rec_sym_n[1], rec_sym_n[0]));
    for (int k = 0; k < rec_sym_n[0] && k < rec_sym_n[1]; k++)
      if (rec_sym[1][k] !== rec_sym[0][k] || rec_sym_at[1][k] != rec_sym_at[0][k])
        fail($sformatf("symbol %0d: after the resets %h at %0d, before %h at %0d",
                       k, rec_sym[1][k], rec_sym_at[1][k], rec_sym[0][k], rec_sym_at[0][k]));

    summary = $sformatf("words=%0d/%0d symbols=%0d/%0d settle=%0d reset_after_req=%0d offset_ns=%0.2f write_aborted=%0d",
                        rec_word_n[0], rec_word_n[1], rec_sym_n[0], rec_sym_n[1], settle, reg_delay, offset, write_aborted);
    finish_run();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = xorshift(32'h6a09_e667 ^ 32'(seed));
    rec_sym_n[0] = 0;
    rec_sym_n[1] = 0;
    rec_word_n[0] = 0;
    rec_word_n[1] = 0;
    $display("RUN test=%s seed=%0d period_ns=%0.4f", test_name, seed, period_ns);
    case (test_name)
      "reset_reg":  run_reset_reg();
      "reset_both": run_reset_both();
      default:      run_case();
    endcase
  end

endmodule
