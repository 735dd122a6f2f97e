// Stage one's slot sequence against its mutant whose DPDCH end flag of the accumulator stage has no reset.
module desp_slot_end_reset_shadow (
  input  logic        rst_n,
  input  logic        fetch_valid,
  input  logic        hold_valid,
  input  logic        bus_valid,
  input  logic        acc_valid,
  input  logic [10:0] fetch_cur,
  input  logic [10:0] fetch_prev,
  input  logic [15:0] fetch_start,
  input  logic [15:0] fetch_prev_start,
  input  logic        fetch_check,
  input  logic [31:0] bus_cur_estimate,
  input  logic [31:0] bus_prev_estimate,
  input  logic [15:0] chip,
  input  logic [3:0]  enable,
  input  logic [11:0] sf_log,
  input  logic [3:0]  dpdch_end,
  input  logic [3:0]  dpdch_start,
  input  logic [3:0]  enable_last,
  input  logic [3:0]  pilot_field,
  input  logic [3:0]  pilot_first,
  input  logic [3:0]  pilot_last,
  input  logic [3:0]  pilot_bit,
  input  logic        dpcch_done,
  input  logic        ovsf_neg,
  input  logic [15:0] code
);

  logic        clk;
  logic        started = 1'b0;
  logic        edge_in_reset = 1'b0;
  logic [63:0] step_before;

  logic        rd_req [2];
  logic [15:0] rd_chip [2];
  logic        desc_valid [2];
  logic        desc_dpdch [2];
  logic [1:0]  desc_user [2];
  logic        desc_use [2];
  logic [31:0] desc_estimate [2];
  logic [4:0]  desc_pilot [2];
  logic        ctl_sample [2];
  logic        ctl_code_r [2];
  logic        ctl_code_i [2];
  logic        ctl_dpdch_start [2];
  logic        acc_ovsf_neg [2];
  logic        acc_dpdch_end [2];
  logic        acc_dpcch_done [2];
  logic [2:0]  sum_shift [2];
  logic        sym_valid [2];

  // CLOCK AND RESET
  // Both copies start in reset, and every reset lasts over at least one
  // rising clock edge, which the block's proof gives for this reset.
  step_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst_n) begin
    if (rst_n) begin
      edge_in_reset <= 1'b0;
    end else begin
      edge_in_reset <= 1'b1;
    end
  end

  step_sample u_step (
    .d ({62'd0, edge_in_reset, rst_n}),
    .q (step_before)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n && !step_before[0]) begin
      assume (step_before[1]);
    end
  end

  // DESIGN AND MUTANT
  desp_slot #(
    .STAGE (1)
  ) u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_valid       (fetch_valid),
    .hold_valid        (hold_valid),
    .bus_valid         (bus_valid),
    .acc_valid         (acc_valid),
    .fetch_cur         (fetch_cur),
    .fetch_prev        (fetch_prev),
    .fetch_start       (fetch_start),
    .fetch_prev_start  (fetch_prev_start),
    .fetch_check       (fetch_check),
    .bus_cur_estimate  (bus_cur_estimate),
    .bus_prev_estimate (bus_prev_estimate),
    .chip              (chip),
    .enable            (enable),
    .sf_log            (sf_log),
    .dpdch_end         (dpdch_end),
    .dpdch_start       (dpdch_start),
    .enable_last       (enable_last),
    .pilot_field       (pilot_field),
    .pilot_first       (pilot_first),
    .pilot_last        (pilot_last),
    .pilot_bit         (pilot_bit),
    .dpcch_done        (dpcch_done),
    .ovsf_neg          (ovsf_neg),
    .code              (code),
    .rd_req            (rd_req[0]),
    .rd_chip           (rd_chip[0]),
    .desc_valid        (desc_valid[0]),
    .desc_dpdch        (desc_dpdch[0]),
    .desc_user         (desc_user[0]),
    .desc_use          (desc_use[0]),
    .desc_estimate     (desc_estimate[0]),
    .desc_pilot        (desc_pilot[0]),
    .ctl_sample        (ctl_sample[0]),
    .ctl_code_r        (ctl_code_r[0]),
    .ctl_code_i        (ctl_code_i[0]),
    .ctl_dpdch_start   (ctl_dpdch_start[0]),
    .acc_ovsf_neg      (acc_ovsf_neg[0]),
    .acc_dpdch_end     (acc_dpdch_end[0]),
    .acc_dpcch_done    (acc_dpcch_done[0]),
    .sum_shift         (sum_shift[0]),
    .sym_valid         (sym_valid[0])
  );

  desp_slot_mutant #(
    .STAGE (1)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_valid       (fetch_valid),
    .hold_valid        (hold_valid),
    .bus_valid         (bus_valid),
    .acc_valid         (acc_valid),
    .fetch_cur         (fetch_cur),
    .fetch_prev        (fetch_prev),
    .fetch_start       (fetch_start),
    .fetch_prev_start  (fetch_prev_start),
    .fetch_check       (fetch_check),
    .bus_cur_estimate  (bus_cur_estimate),
    .bus_prev_estimate (bus_prev_estimate),
    .chip              (chip),
    .enable            (enable),
    .sf_log            (sf_log),
    .dpdch_end         (dpdch_end),
    .dpdch_start       (dpdch_start),
    .enable_last       (enable_last),
    .pilot_field       (pilot_field),
    .pilot_first       (pilot_first),
    .pilot_last        (pilot_last),
    .pilot_bit         (pilot_bit),
    .dpcch_done        (dpcch_done),
    .ovsf_neg          (ovsf_neg),
    .code              (code),
    .rd_req            (rd_req[1]),
    .rd_chip           (rd_chip[1]),
    .desc_valid        (desc_valid[1]),
    .desc_dpdch        (desc_dpdch[1]),
    .desc_user         (desc_user[1]),
    .desc_use          (desc_use[1]),
    .desc_estimate     (desc_estimate[1]),
    .desc_pilot        (desc_pilot[1]),
    .ctl_sample        (ctl_sample[1]),
    .ctl_code_r        (ctl_code_r[1]),
    .ctl_code_i        (ctl_code_i[1]),
    .ctl_dpdch_start   (ctl_dpdch_start[1]),
    .acc_ovsf_neg      (acc_ovsf_neg[1]),
    .acc_dpdch_end     (acc_dpdch_end[1]),
    .acc_dpcch_done    (acc_dpcch_done[1]),
    .sum_shift         (sum_shift[1]),
    .sym_valid         (sym_valid[1])
  );

  // OUTPUTS EQUAL
  // The flag itself may differ in a reset until its first clock edge, while
  // every register that reads it is held by the same reset.
  always_comb begin
    assert (rd_req[0] == rd_req[1]);
    assert (rd_chip[0] == rd_chip[1]);
    assert (desc_valid[0] == desc_valid[1]);
    assert (desc_dpdch[0] == desc_dpdch[1]);
    assert (desc_user[0] == desc_user[1]);
    assert (desc_use[0] == desc_use[1]);
    assert (desc_estimate[0] == desc_estimate[1]);
    assert (desc_pilot[0] == desc_pilot[1]);
    assert (ctl_sample[0] == ctl_sample[1]);
    assert (ctl_code_r[0] == ctl_code_r[1]);
    assert (ctl_code_i[0] == ctl_code_i[1]);
    assert (ctl_dpdch_start[0] == ctl_dpdch_start[1]);
    assert (acc_ovsf_neg[0] == acc_ovsf_neg[1]);
    if (rst_n || edge_in_reset) begin
      assert (acc_dpdch_end[0] == acc_dpdch_end[1]);
    end
    assert (acc_dpcch_done[0] == acc_dpcch_done[1]);
    assert (sum_shift[0] == sum_shift[1]);
    assert (sym_valid[0] == sym_valid[1]);
  end

endmodule
