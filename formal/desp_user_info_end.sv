// The decision queue fed by the DPCCH end flag of stage one and by its mutant loaded in every cycle gives the same outputs.
module desp_user_info_end_shadow (
  input  logic        rst_n,
  input  logic        seq_start,
  input  logic [3:0]  write_code,
  input  logic [3:0]  write_config,
  input  logic [3:0]  write_weight,
  input  logic [3:0]  write_shift,
  input  logic [3:0]  write_commit,
  input  logic [23:0] wdata,
  input  logic [3:0]  s1_neg,
  input  logic [27:0] regen_dec_didx,
  input  logic [7:0]  regen_dec_cidx
);

  logic clk;
  logic started = 1'b0;

  // CLOCK AND RESET
  // Every unit below shares the block's synchronized main reset, which is
  // free here and held in the first step. The register writes, the start
  // pulse, the decisions and the regenerator's indices are free as well.
  step_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // SEQUENCER
  logic        seq_run;
  logic [5:0]  seq_phase;
  logic [15:0] seq_period;
  logic [15:0] ref_gen;
  logic [15:0] ref_s1;
  logic [15:0] ref_s2;

  sequencer u_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .seq_start  (seq_start),
    .seq_run    (seq_run),
    .seq_phase  (seq_phase),
    .seq_period (seq_period),
    .ref_gen    (ref_gen),
    .ref_s1     (ref_s1),
    .ref_hist   (),
    .ref_s2     (ref_s2),
    .ref_srch   ()
  );

  // USER SETS
  // The register port's decision strobe, which block_facts proves equal to the block's.
  logic         set_decide;
  logic [255:0] user_cur;
  logic [255:0] user_prev;
  logic [63:0]  user_switch;

  assign set_decide = seq_run && (seq_phase == 6'd0);

  for (genvar u = 0; u < 4; u++) begin : g_user
    regport_user u_user (
      .clk          (clk),
      .rst_n        (rst_n),
      .write_code   (write_code[u]),
      .write_config (write_config[u]),
      .write_weight (write_weight[u]),
      .write_shift  (write_shift[u]),
      .write_commit (write_commit[u]),
      .wdata        (wdata),
      .decide       (set_decide),
      .seq_period   (seq_period),
      .ref_gen      (ref_gen),
      .set_staged   (),
      .pending      (),
      .set_cur      (user_cur[64*u +: 64]),
      .set_prev     (user_prev[64*u +: 64]),
      .switch_chip  (user_switch[16*u +: 16]),
      .generation   ()
    );
  end

  // USER INFORMATION
  logic [3:0]  s1_enable;
  logic [11:0] s1_sf_log;
  logic [3:0]  s1_dpdch_end;
  logic [3:0]  s1_enable_last;
  logic        s1_dpcch_done;
  logic        s1_dpcch_end;
  logic [3:0]  s2_enable;
  logic [3:0]  s2_dpdch_end;
  logic [3:0]  s2_enable_last;
  logic        s2_dpcch_done;
  logic        s2_dpcch_end;

  desp_user_info u_info (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_run          (seq_run),
    .seq_phase        (seq_phase),
    .seq_period       (seq_period),
    .ref_s1           (ref_s1),
    .ref_s2           (ref_s2),
    .user_cur         (user_cur),
    .user_prev        (user_prev),
    .user_switch      (user_switch),
    .s1_chip_next     (),
    .s1_boundary_next (),
    .s1_chip          (),
    .s1_enable        (s1_enable),
    .s1_sf_log        (s1_sf_log),
    .s1_dpdch_end     (s1_dpdch_end),
    .s1_dpdch_start   (),
    .s1_enable_last   (s1_enable_last),
    .s1_pilot_field   (),
    .s1_pilot_first   (),
    .s1_pilot_last    (),
    .s1_pilot_bit     (),
    .s1_dpcch_done    (s1_dpcch_done),
    .s1_dpcch_end     (s1_dpcch_end),
    .s1_ovsf_neg      (),
    .s2_chip_next     (),
    .s2_chip          (),
    .s2_enable        (s2_enable),
    .s2_sf_log        (),
    .s2_dpdch_end     (s2_dpdch_end),
    .s2_dpdch_start   (),
    .s2_weight_d      (),
    .s2_shift_d       (),
    .s2_enable_last   (s2_enable_last),
    .s2_weight_c      (),
    .s2_shift_c       (),
    .s2_dpcch_done    (s2_dpcch_done),
    .s2_dpcch_end     (s2_dpcch_end),
    .s2_ovsf_neg      ()
  );

  // MUTANT FLAG
  // The mutant loads the flag in every cycle instead of phase 32, with the
  // same reset. No other register of the unit reads it, so the unit with
  // this flag in place of its own is the mutant.
  logic mutant_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_end <= 1'b0;
    end else begin
      mutant_end <= (u_info.s1_low_next == 8'hFF);
    end
  end

  // SYMBOL FLAGS AND STROBES
  // As in the despreader and the combiner, which block_facts proves.
  logic [3:0] s1_sym_dpdch;
  logic [3:0] s1_sym_dpcch;
  logic [3:0] s1_count_dpcch [2];
  logic [3:0] s2_sym_dpdch;
  logic [3:0] s2_count_dpcch;
  logic       decide;
  logic       count;

  assign s1_sym_dpdch      = s1_enable & s1_dpdch_end;
  assign s1_sym_dpcch      = s1_enable_last & {4{s1_dpcch_done}};
  assign s1_count_dpcch[0] = s1_enable & {4{s1_dpcch_end}};
  assign s1_count_dpcch[1] = s1_enable & {4{mutant_end}};
  assign s2_sym_dpdch      = s2_enable & s2_dpdch_end;
  assign s2_count_dpcch    = s2_enable & {4{s2_dpcch_end}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
      count  <= 1'b0;
    end else begin
      decide <= seq_run && (seq_phase == 6'd26);
      count  <= seq_run && (seq_phase == 6'd31);
    end
  end

  // DESIGN AND MUTANT QUEUES
  logic [3:0] s2_dec_d [2];
  logic [3:0] s2_dec_c [2];
  logic [3:0] regen_dec_d [2];
  logic [3:0] regen_dec_c [2];

  for (genvar m = 0; m < 2; m++) begin : g_queue
    comb_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .seq_run        (seq_run),
      .seq_phase      (seq_phase),
      .decide         (decide),
      .count          (count),
      .s1_sym_dpdch   (s1_sym_dpdch),
      .s1_sym_dpcch   (s1_sym_dpcch),
      .s1_count_dpcch (s1_count_dpcch[m]),
      .s1_neg         (s1_neg),
      .s2_sym_dpdch   (s2_sym_dpdch),
      .s2_count_dpcch (s2_count_dpcch),
      .s2_dec_d       (s2_dec_d[m]),
      .s2_dec_c       (s2_dec_c[m]),
      .regen_dec_didx (regen_dec_didx),
      .regen_dec_cidx (regen_dec_cidx),
      .regen_dec_d    (regen_dec_d[m]),
      .regen_dec_c    (regen_dec_c[m])
    );
  end

  // STEPS OF THE PROOF
  // Each holds in every reachable state, and k-induction takes them all in
  // the steps before the one that it checks. A user's enable for a chip is
  // that of the set which applies to the chip.
  logic       run;
  logic [5:0] phase;
  logic [7:0] ref_low;
  logic       window;

  assign run     = seq_run;
  assign phase   = seq_phase;
  assign ref_low = ref_s1[7:0];

  // The mutant's queue has counted the symbol that the design's queue counts a period later
  assign window = run && (((ref_low == 8'hFE) && (phase >= 6'd33)) || ((ref_low == 8'hFF) && (phase <= 6'd32)));

  function automatic logic set_enable(input logic [15:0] chip, input logic [15:0] switch_chip,
                                      input logic cur, input logic prev);
    logic [15:0] age;
    age = chip - switch_chip;
    return age[15] ? prev : cur;
  endfunction

  // Sequencer
  always_comb begin
    assert (phase <= 6'd35);
    assert (run || ((phase == 6'd0) && (seq_period == 16'd0) && (ref_s1 == 16'd38334) && (ref_gen == 16'd38392)));
    assert (ref_low == seq_period[7:0] + 8'hBE);
    assert (ref_gen[7:0] == seq_period[7:0] + 8'hF8);
  end

  // Flags and strobes
  always_comb begin
    assert (s1_dpcch_end == ((run && (phase >= 6'd33)) ? (ref_low == 8'hFE) : (ref_low == 8'hFF)));
    assert (s1_dpcch_done == ((run && (phase >= 6'd33)) ? (ref_low == 8'hFF) : (ref_low == 8'h00)));
    assert (mutant_end == ((run && (phase == 6'd0)) ? (ref_low == 8'hFF) : (ref_low == 8'hFE)));
    assert (decide == (run && (phase == 6'd27)));
    assert (count == (run && (phase == 6'd32)));
  end

  // Chips of stage one
  always_comb begin
    if (run && (phase != 6'd0)) begin
      assert (u_info.s1_chip_next == seq_period - 16'd65);
    end
    if (run && (phase >= 6'd1) && (phase <= 6'd32) && (seq_period != 16'd0)) begin
      assert (u_info.s1_chip == u_info.s1_chip_next - 16'd1);
    end
    if (run && (phase >= 6'd33)) begin
      assert (u_info.s1_chip == u_info.s1_chip_next);
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_step
    logic [15:0] switch_chip;
    logic [15:0] switch_age;
    logic        enable_now;
    logic        enable_next;

    assign switch_chip = user_switch[16*u+:16];
    assign switch_age  = seq_period - switch_chip;
    assign enable_now  = set_enable(u_info.s1_chip, switch_chip, user_cur[64*u], user_prev[64*u]);
    assign enable_next = set_enable(u_info.s1_chip_next, switch_chip, user_cur[64*u], user_prev[64*u]);

    // Switch and settle
    always_comb begin
      assert (switch_chip[7:0] == 8'd0);
      if (g_user[u].u_user.settled) begin
        assert (user_prev[64*u] == user_cur[64*u]);
      end else begin
        assert (g_user[u].u_user.settle_period == switch_chip + 16'd1031);
        assert ((switch_age <= 16'd1031) || (run && (phase == 6'd0) && (switch_age == 16'd1032)));
        if (run && (phase == 6'd0)) begin
          assert (g_user[u].u_user.settle_now == (seq_period - 16'd1 == g_user[u].u_user.settle_period));
        end
        if (run && (phase >= 6'd2)) begin
          assert (g_user[u].u_user.settle_now == (seq_period == g_user[u].u_user.settle_period));
        end
      end
    end

    // Enables of stage one
    always_comb begin
      assert (s1_enable[u] == enable_now);
      if (run && (phase == 6'd32)) begin
        assert (u_info.older[3-u][0] == enable_next);
      end
      if (run && (phase == 6'd32) && (ref_low == 8'hFE)) begin
        assert (u_info.older[3-u][0] == s1_enable[u]);
      end
    end

    // Queues
    always_comb begin
      assert (g_queue[1].u_queue.g_user[u].s1_dpcch_count
              == g_queue[0].u_queue.g_user[u].s1_dpcch_count + 2'(window && s1_enable[u]));
      assert (g_queue[0].u_queue.g_user[u].dpcch == g_queue[1].u_queue.g_user[u].dpcch);
      assert (g_queue[0].u_queue.g_user[u].s2_dpcch_count == g_queue[1].u_queue.g_user[u].s2_dpcch_count);
      assert (g_queue[0].u_queue.dpdch[u] == g_queue[1].u_queue.dpdch[u]);
      assert (g_queue[0].u_queue.s1_dpdch_count[u] == g_queue[1].u_queue.s1_dpdch_count[u]);
      assert (g_queue[0].u_queue.s2_dpdch_count[u] == g_queue[1].u_queue.s2_dpdch_count[u]);
    end
  end

  always_comb begin
    assert (g_queue[0].u_queue.port_valid == g_queue[1].u_queue.port_valid);
    assert (g_queue[0].u_queue.port_regen == g_queue[1].u_queue.port_regen);
    assert (g_queue[0].u_queue.port_user == g_queue[1].u_queue.port_user);
  end

  // OUTPUTS EQUAL
  always_comb begin
    assert (s2_dec_d[0] == s2_dec_d[1]);
    assert (s2_dec_c[0] == s2_dec_c[1]);
    assert (regen_dec_d[0] == regen_dec_d[1]);
    assert (regen_dec_c[0] == regen_dec_c[1]);
  end

endmodule
