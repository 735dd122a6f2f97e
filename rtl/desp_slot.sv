// Finger slot sequence of one stage: version choice, window request and lane control.
module desp_slot #(
  parameter int STAGE = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       fetch_valid,    // finger f in phase f - 2
  input  logic                       hold_valid,     // f - 1
  input  logic                       bus_valid,      // f
  input  logic                       acc_valid,      // f + 3
  input  logic [10:0]                fetch_cur,
  input  logic [10:0]                fetch_prev,
  input  logic [15:0]                fetch_start,
  input  logic [15:0]                fetch_prev_start,
  input  logic                       fetch_check,
  input  logic [31:0]                bus_cur_estimate,  // finger f in phase f
  input  logic [31:0]                bus_prev_estimate,

  input  logic [15:0]                chip,
  input  logic [3:0]                 enable,
  input  logic [11:0]                sf_log,
  input  logic [3:0]                 dpdch_end,
  input  logic [3:0]                 dpdch_start,
  input  logic [3:0]                 enable_last,
  input  logic [3:0]                 pilot_field,
  input  logic [3:0]                 pilot_first,
  input  logic [3:0]                 pilot_last,
  input  logic [3:0]                 pilot_bit,
  input  logic                       dpcch_done,
  input  logic                       ovsf_neg,
  input  logic [15:0]                code,

  output logic                       rd_req,
  output logic [15:0]                rd_chip,

  output logic                       desc_valid,
  output logic                       desc_dpdch,
  output logic [1:0]                 desc_user,
  output logic                       desc_use,
  output logic [31:0]                desc_estimate,
  output logic [4:0]                 desc_pilot,      // {in field, k = 0, k = 5, pilot bit, counted}

  output logic                       ctl_sample,     // lane control of finger f in phase f + 2
  output logic                       ctl_code_r,
  output logic                       ctl_code_i,
  output logic                       ctl_dpdch_start,
  output logic                       acc_ovsf_neg,   // accumulator write-back in f + 3
  output logic                       acc_dpdch_end,
  output logic                       acc_dpcch_done,
  output logic [2:0]                 sum_shift,      // symbol scaling in f + 4
  output logic                       sym_valid       // symbol out in f + 5
);

  // Finger f is fetched by the finger table in phase f - 3, chosen here in
  // f - 2, requested in phase f and read in f + 2.
  logic [10:0] ver_now;
  logic        now_is_cur;

  // The window is read at the delay of chip n alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] ver_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        last_is_cur;
  logic [1:0]  symbol_user;
  logic        symbol_active;
  logic        symbol_cur;

  // VERSION CHOICE
  if (STAGE == 1) begin : g_stage_one
    // Stage one always works on the newest chip, so only a version made at
    // this very chip sends the late DPCCH symbol of chip n - 1 to prev.
    assign now_is_cur  = 1'b1;
    assign ver_now     = fetch_cur;
    assign last_is_cur = (fetch_start != chip);

    // Previous starts and the fetch strobe serve the stage-two check alone
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] unused_prev_start;
    logic        unused_check;
    logic        unused_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_prev_start = fetch_prev_start;
    assign unused_check      = fetch_check;
    assign unused_valid      = fetch_valid;
  end else begin : g_stage_two
    logic [15:0] age_now;

    // Only the sign of the age of chip n - 1 is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] age_last;
    logic [15:0] age_prev;
    /* verilator lint_on UNUSEDSIGNAL */

    assign age_now     = chip - fetch_start;
    assign age_last    = age_now - 16'd1;
    assign age_prev    = age_last - (fetch_prev_start - fetch_start);
    assign now_is_cur  = !age_now[15];
    assign ver_now     = now_is_cur ? fetch_cur : fetch_prev;
    assign last_is_cur = !age_last[15];

    // Two versions suffice: a chip handled with prev is not older than prev.
    always_ff @(posedge clk) begin
      assert ((fetch_valid && fetch_check && age_last[15] && age_prev[15]) !== 1'b1)
        else $error("desp_slot: stage-two chip older than the previous version");
    end
  end

  assign ver_last   = last_is_cur ? fetch_cur : fetch_prev;
  assign symbol_user     = dpcch_done ? ver_last[1:0]   : ver_now[1:0];
  assign symbol_active   = dpcch_done ? (ver_last[10] && ver_last[9]) : (ver_now[10] && ver_now[9]);
  assign symbol_cur      = dpcch_done ? last_is_cur : now_is_cur;

  // RECORD PIPELINE
  logic [6:0]  r1_delay;
  logic [1:0]  r1_user;
  logic [1:0]  r1_user_symbol;
  logic        r1_active;
  logic        r1_cur;
  logic        r1_last_is_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_delay       <= 7'd0;
      r1_user        <= 2'd0;
      r1_user_symbol <= 2'd0;
      r1_active      <= 1'b0;
      r1_cur         <= 1'b0;
      r1_last_is_cur <= 1'b0;
    end else begin
      r1_delay       <= ver_now[8:2];
      r1_user        <= ver_now[1:0];
      r1_user_symbol <= symbol_user;
      r1_active      <= symbol_active;
      r1_cur         <= symbol_cur;
      r1_last_is_cur <= last_is_cur;
    end
  end

  // WINDOW REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req  <= 1'b0;
      rd_chip <= 16'd0;
    end else begin
      rd_req  <= hold_valid;
      rd_chip <= chip + {10'd0, r1_delay[6:1]};
    end
  end

  logic        r2_sample;
  logic [1:0]  r2_user;
  logic [1:0]  r2_user_symbol;
  logic        r2_active;
  logic        r2_cur;
  logic        r2_last_is_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_sample      <= 1'b0;
      r2_user        <= 2'd0;
      r2_user_symbol <= 2'd0;
      r2_active      <= 1'b0;
      r2_cur         <= 1'b0;
      r2_last_is_cur <= 1'b0;
    end else begin
      r2_sample      <= r1_delay[0];
      r2_user        <= r1_user;
      r2_user_symbol <= r1_user_symbol;
      r2_active      <= r1_active;
      r2_cur         <= r1_cur;
      r2_last_is_cur <= r1_last_is_cur;
    end
  end

  // SYMBOL DESCRIPTOR
  logic       use_now;

  assign use_now  = r2_active && (dpcch_done ? enable_last[r2_user_symbol] : enable[r2_user]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid    <= 1'b0;
      desc_dpdch    <= 1'b0;
      desc_user     <= 2'd0;
      desc_use      <= 1'b0;
      desc_estimate <= 32'd0;
      desc_pilot    <= 5'd0;
    end else begin
      desc_valid    <= bus_valid && (dpcch_done || dpdch_end[r2_user]);
      desc_dpdch    <= !dpcch_done;
      desc_user     <= r2_user_symbol;
      desc_use      <= use_now;
      desc_estimate <= r2_cur ? bus_cur_estimate : bus_prev_estimate;
      desc_pilot    <= {dpcch_done && pilot_field[r2_user_symbol], pilot_first[r2_user_symbol], pilot_last[r2_user_symbol],
                        pilot_bit[r2_user_symbol], enable_last[r2_user_symbol] && r2_last_is_cur};
    end
  end

  logic       r3_sample;
  logic [1:0] r3_user;
  logic       r3_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_sample <= 1'b0;
      r3_user   <= 2'd0;
      r3_use    <= 1'b0;
    end else begin
      r3_sample <= r2_sample;
      r3_user   <= r2_user;
      r3_use    <= use_now;
    end
  end

  // LANE CONTROL
  // The lanes of both antennas share this control. Fields are loaded in
  // every cycle, since every consumer qualifies them with the valid bits.
  logic [3:0] code_place;
  logic       ctl_ovsf_neg;
  logic       ctl_dpdch_end;
  logic       ctl_dpcch_done;
  logic [2:0] ctl_shift;
  logic       ctl_use;

  assign code_place = {chip[0], r3_user, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_sample      <= 1'b0;
      ctl_code_r      <= 1'b0;
      ctl_code_i      <= 1'b0;
      ctl_ovsf_neg    <= 1'b0;
      ctl_dpdch_start <= 1'b0;
      ctl_dpdch_end   <= 1'b0;
      ctl_dpcch_done  <= 1'b0;
      ctl_shift       <= 3'd0;
      ctl_use         <= 1'b0;
    end else begin
      ctl_sample      <= r3_sample;
      ctl_code_r      <= code[code_place];
      ctl_code_i      <= code[code_place+4'd1];
      ctl_ovsf_neg    <= ovsf_neg;
      ctl_dpdch_start <= dpdch_start[r3_user];
      ctl_dpdch_end   <= dpdch_end[r3_user];
      ctl_dpcch_done  <= dpcch_done;
      ctl_shift       <= dpcch_done ? 3'd7 : sf_log[3*r3_user+:3] + 3'd1;
      ctl_use         <= r3_use;
    end
  end

  // Accumulator stage, the cycle after the slot
  logic [2:0] acc_shift;
  logic       acc_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_ovsf_neg   <= 1'b0;
      acc_dpdch_end  <= 1'b0;
      acc_dpcch_done <= 1'b0;
      acc_shift      <= 3'd0;
      acc_use        <= 1'b0;
    end else begin
      acc_ovsf_neg   <= ctl_ovsf_neg;
      acc_dpdch_end  <= ctl_dpdch_end;
      acc_dpcch_done <= ctl_dpcch_done;
      acc_shift      <= ctl_shift;
      acc_use        <= ctl_use;
    end
  end


  // Symbol stages. Stage two only needs symbols that are combined.
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_shift <= 3'd0;
      sym_valid <= 1'b0;
    end else begin
      sum_valid <= acc_valid && (acc_dpdch_end || acc_dpcch_done) && ((STAGE == 1) || acc_use);
      sum_shift <= acc_shift;
      sym_valid <= sum_valid;
    end
  end

endmodule
