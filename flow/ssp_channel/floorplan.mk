# Channel outline and floorplan scripts

# Core at 53% utilization and 1.2:1
# The first synthesis gives 605,000 um2 of logic without its mapping buffers.
# Scan adds 15 um2 to each of the 4,429 flops (66,000 um2) and placement
# repair about 7% (45,000 um2), so 716,000 um2 of cells and 492,738 um2 of
# macros fill 53% of 2,281,000 um2: 1,654 x 1,380 um, on the site grid.
export CORE_AREA = 9.6 7.56 1663.68 1387.26
export DIE_AREA = 0 0 1673.28 1394.82

BLOCK_DIR = $(PROJECT_DIR)/flow/ssp_channel
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
