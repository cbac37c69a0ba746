{
  "top": "ssp_channel",
  "files": ["rtl/ssp_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/clock_mux.sv", "rtl/common/reset_sync.sv",
            "rtl/common/sram_1p_512x64.sv", "rtl/common/sram_2p_256x32.sv", "rtl/common/sync_2ff.sv", "rtl/channel/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ssp_channel_tb",
    "files": ["model/ssp_model_pkg.sv", "tb/ssp_channel_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=pulses",
      "+test=bins",
      "+test=backpressure",
      "+test=loads",
      "+test=mbist",
      "+test=core_reset",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode",
      "+test=stalls",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssp_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ssp_channel/config.mk", "sdc": ["constraints/ssp_channel.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
