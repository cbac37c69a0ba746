# Top outline and floorplan scripts

# Strip dimensions around the four channels
# The outline follows from the channel's abstract in outline.tcl: four
# channels in a row along the north edge, plain channels between the mirrored
# pairs, the host spine between u_channel1 and u_channel2, and the strip for
# distribution and the top's logic below them.
export TOP_PLAIN_CHANNEL = 20.16
export TOP_SPINE = 360.0
export TOP_STRIP = 340.2
export TOP_MARGIN = 9.6

# Host pins are dense in the spine, so they take both upright layers
export IO_PLACER_V = Metal2 Metal4

BLOCK_DIR = $(PROJECT_DIR)/flow/ssp_top
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/taps.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# Placement
# Gates that synthesis shares between the memory wrappers are copied for
# each wrapper before the first placement. The strip's test mode and reset
# nets span millimetres, so they get their own repair and buffer trees ahead
# of the stock repair.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_LIB)/resize.tcl

# Clock tree
# A placed trunk reaches the four channel clock pins at equal delay, and the
# tree builder builds only below its taps. The balance step then centres the
# top's registers on the channels' with delay lines. Clock nets are routed on
# Metal4 and Metal5 only (flow/lib/fastroute.tcl).
export PRE_CTS_TCL = $(BLOCK_DIR)/trunk.tcl
export CTS_BUF_DISTANCE = 300
export CLOCK_BALANCE_TCL = $(BLOCK_DIR)/clock.tcl

# Global routing
# Let the router put timing-critical nets, the strip's long buses among
# them, on the low-resistance upper layers.
export ENABLE_RESISTANCE_AWARE = 1

# Repair
# Timing repair cloned the register clock's multiplexer in placement, and the
# delay buffers behind the original then reached only one of its registers.
export SKIP_GATE_CLONING = 1
