{
  "top": "ssp_top",
  "files": ["build/clip/src/rtl/ssp_pkg.sv", "build/clip/src/rtl/common/*.sv", "build/clip/src/rtl/channel/*.sv", "build/clip/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "reg_clk", "period_ns": 17.39, "target_ns": 17.39},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ssp_tb",
    "files": ["build/clip/src/model/ssp_model_pkg.sv", "build/clip/src/tb/ssp_tb.sv"],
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
  "model": "build/clip/src/model/ssp_model_pkg.sv",
  "macros": ["ssp_channel", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ssp_top/config.mk", "sdc": ["constraints/ssp_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
