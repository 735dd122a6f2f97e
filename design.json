{
  "top": "jiujiang_pic",
  "files": [
    "rtl/carrier_decimator.sv",
    "rtl/carrier_extractor.sv",
    "rtl/carrier_mixer.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_packer.sv",
    "rtl/chip_buffers.sv",
    "rtl/chipbuf_input.sv",
    "rtl/chipbuf_search.sv",
    "rtl/clock_gate.sv",
    "rtl/comb_fifo.sv",
    "rtl/comb_mrc.sv",
    "rtl/comb_output.sv",
    "rtl/comb_pilot.sv",
    "rtl/comb_queue.sv",
    "rtl/comb_soft.sv",
    "rtl/comb_sum.sv",
    "rtl/combiner.sv",
    "rtl/desp_lane.sv",
    "rtl/desp_slot.sv",
    "rtl/desp_user_info.sv",
    "rtl/despreader.sv",
    "rtl/finger_table.sv",
    "rtl/long_code_gen.sv",
    "rtl/regen_history.sv",
    "rtl/regen_multiplier.sv",
    "rtl/regen_rmw.sv",
    "rtl/regen_select.sv",
    "rtl/regen_shaper.sv",
    "rtl/regen_sums.sv",
    "rtl/regenerator.sv",
    "rtl/register_port.sv",
    "rtl/regport_access.sv",
    "rtl/regport_host.sv",
    "rtl/regport_user.sv",
    "rtl/reset_sync.sv",
    "rtl/searcher_port.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/user_timing.sv",
    "rtl/jiujiang_pic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jiujiang_pic_tb",
    "files": [
      "tb/port_monitor.sv",
      "tb/jiujiang_pic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sf256_delays",
      "+test=enable_late",
      "+test=commit",
      "+test=ready",
      "+test=jitter",
      "+test=reset_clk",
      "+test=reassign",
      "+test=settle",
      "+test=reset_reg",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jiujiang_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mode_func.sdc",
      "constraints/jiujiang_pic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
