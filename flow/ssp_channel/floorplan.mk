# Channel outline and floorplan scripts

# Core at 53% utilization and 1.2:1
# Synthesis gives 529,650 um2 of logic without its mapping buffers. Placement
# adds 30,000 um2 of tie cells for flops without reset, 14.5 um2 of scan on
# each of 3,949 flops (57,000 um2) and about 5% in repair (29,000 um2), so
# 646,000 um2 of cells and 492,738 um2 of macros fill 53% of 2,148,000 um2:
# 1,605.6 x 1,338.1 um on the site grid, with a 9.6 um and 7.56 um margin.
export CORE_AREA = 9.6 7.56 1615.2 1345.68
export DIE_AREA = 0 0 1624.8 1353.24

BLOCK_DIR = $(PROJECT_DIR)/flow/ssp_channel
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
