{
  "top": "jiujiang_pic",
  "files": ["rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/sync_2ff.sv", "rtl/user_timing.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2338, "target_ns": 7.2338},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "jiujiang_pic_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": []},
  "spec": "doc/plan.rst",
  "model": "model/jiujiang_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jiujiang_pic.sdc"]},
  "goal": {"figure": "bench_cycles_per_chip", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
