# Timing repair on the clock tree

# Read the constraints again with the tree built, so that port budgets count
# from the registers' mean clock arrival rather than the clock pin
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance clocks that meet apart from the tree builder
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# Repair setup, then hold at both corners with the flow's margin
repair_timing_helper
detailed_placement
check_placement -verbose
