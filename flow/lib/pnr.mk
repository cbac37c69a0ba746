# Shared placement and routing settings

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_LIB)/rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl

# Placement
# Scan insertion on this kit runs with timing-driven placement off.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
