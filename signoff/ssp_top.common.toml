# Top level sign-off, both speed grades

# The register clock is the core clock divided by two, with aligned rising edges
related_clocks = [["core_clk", "reg_clk"]]

# The four hardened channels make every tool run longer
patience = 4

# Channel views and final database
# The channel is timed by the views of its final database. An early run can point the channel at views of the
# placed channel. The ECO writes the final database, and its power run before the edits judges the routed one
# with stage = "base".
[vars]
channel = "build/ssp_channel/results/ihp-sg13g2/ssp_channel/views"
stage = "eco"

[files]
synth = "build/ssp_top/results/ihp-sg13g2/ssp_top/base/1_2_yosys.v"
odb = "build/ssp_top/results/ihp-sg13g2/ssp_top/$stage/6_final.odb"
gds = "build/ssp_top/results/ihp-sg13g2/ssp_top/$stage/6_final.gds"

# Drivers and loads at every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan pins carry no data outside shift mode, so they get a nominal budget there
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The chip's test logic samples the BIST status in half a core period
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_pct = [0.0, 50.0]

# The tester drives and strobes every pin 10 ns from the scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Weight table and ping-pong buffers
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Center and bin banks inside the channels
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened channel
# Each copy counts with the power of the channel's sign-off run that each configuration names in
# channel_run, the run of its own grade. Left to itself, sign-off takes the latest passing run on the same
# GDS, which in run r28 was the 115 MHz one (59.08 mW against 64.21 mW) for the 125 MHz top.
[[macro]]
name = "ssp_channel"
lef = "$channel/ssp_channel.lef"
gds = "build/ssp_channel/results/ihp-sg13g2/ssp_channel/eco/6_final.gds"
lib = { slow = "$channel/ssp_channel_slow.lib", typical = "$channel/ssp_channel_typ.lib", fast = "$channel/ssp_channel_fast.lib" }
report = "build/signoff/$channel_run/report.json"

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["core_rst_n", "mbist_en"]
to = ["u_channel*"]
reason = "raw pins into the hardened channels, each of which synchronizes them itself and passes its own crossings check"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each sampled by the reset synchronizer of its own domain, and core_rst_n also by every channel's own; shift mode holds both inactive"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "outside pin, sampled by the top's own two-stage synchronizer and by every channel's"

# AXI4-Lite port
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a whole 32-bit word, so the byte address bits are not decoded"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from the core clock's tree to the register clock's, inserted by the flow's stitching"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan flops before the power grid and stitches the top's chains after placement"

# Power from the chip's taps
# The five VDD and five VSS taps on TopMetal2, at x = W(2i+1)/10 and mid-height, are the grid's only block pins,
# so the drop is fed from them and follows the outline without coordinates here.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Clip status bench
[[extra_bench]]
top = "clip_tb"
files = ["tests/clip/clip_tb.sv"]
plusargs = ["+test=clear_edge", "+test=reg_reset", "+test=core_reset"]

# Weight access bench
[[extra_bench]]
top = "weight_stall_tb"
files = ["tests/weights/weight_stall_tb.sv"]
plusargs = ["+test=read +phase=0", "+test=read +phase=1", "+test=write +phase=0", "+test=write +phase=1"]
