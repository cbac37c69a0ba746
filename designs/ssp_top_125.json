{
  "top": "ssp_top",
  "files": ["rtl/ssp_pkg.sv", "rtl/common/*.sv", "rtl/channel/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "reg_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ssp_tb",
    "files": ["model/ssp_model_pkg.sv", "tb/ssp_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=pulses",
      "+test=bins",
      "+test=backpressure",
      "+test=loads",
      "+test=axi",
      "+test=mbist",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssp_model_pkg.sv",
  "macros": ["ssp_channel", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ssp_top/config.mk", "sdc": ["constraints/ssp_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
