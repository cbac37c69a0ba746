# Channel outline and floorplan scripts

# Core at 53% utilization and 1.2:1
# Synthesis at three interpolation multipliers gives 442,000 um2 of logic
# without its mapping buffers. Placement adds 30,000 um2 of tie cells for
# flops without reset, 14.5 um2 of scan on each of 3,905 flops (56,600 um2)
# and 22,600 um2 in repair, 25% in all, so 551,200 um2 of cells and
# 492,738 um2 of macros fill 53% of 1,969,700 um2: 1,540.3 x 1,285.2 um on
# the site grid, with a 9.6 um and 7.56 um margin.
export CORE_AREA = 9.6 7.56 1549.92 1292.76
export DIE_AREA = 0 0 1559.52 1300.32

BLOCK_DIR = $(PROJECT_DIR)/flow/ssp_channel
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_LIB)/macro_registers.tcl
