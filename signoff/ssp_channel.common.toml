# Channel partition sign-off, both speed grades

# Final database
# The ECO writes the final database. Its power run before the edits judges the routed one with stage = "base".
[vars]
stage = "eco"

[files]
synth = "build/ssp_channel/results/ihp-sg13g2/ssp_channel/base/1_2_yosys.v"
odb = "build/ssp_channel/results/ihp-sg13g2/ssp_channel/$stage/6_final.odb"
gds = "build/ssp_channel/results/ihp-sg13g2/ssp_channel/$stage/6_final.gds"

# Port budgets
# Every stream has a register at both ends, and the top's side takes 40% of the core period. In shift mode the
# tester and the top's wiring take half the scan period.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Center and bin banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "outside pin, sampled by the channel's own reset synchronizer; shift mode holds it inactive"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "outside pin, sampled by the channel's own two-stage synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan flops before the power grid and stitches the chains after placement"

# Power through the TopMetal1 supply pins
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
