# Channel ECO

source [file join [file dirname [info script]] .. lib eco.tcl]

# Hot-spot rule
# The channel's share of the drop budget is 8.4 mV at the workload's power.
# Drops are taken at 1.25 times that power, where a hot spot reaches a fifth
# of the budget and stands a twentieth of it above the tiles around it.
set factor 1.25
set budget [expr {8.4 * $factor}]
set threshold [expr {0.2 * $budget}]
set prominence [expr {0.05 * $budget}]

# Analyse the grid
# The analysis runs in a session without timing views, because the grid
# solver adds each cell's own Liberty power to the power that is set.
if {$::env(ECO_STEP) eq "ir"} {
  read_db $::env(ECO_DB)
  eco_kit_resistance
  eco_set_power [eco_read_power $::env(ECO_SIGNOFF)/power/instances.tsv] $factor
  eco_analyze_grid $::env(ECO_IR)
  if {[info exists ::env(ECO_SPOTS)]} {
    eco_report_spots $::env(ECO_SPOTS) $::env(ECO_IR) $::env(REPORTS_DIR)/eco_hot_spots.rpt
  }
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl

# Time the ECO's result as reported
if {$::env(ECO_STEP) eq "timing"} {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  eco_read_spef $::env(RESULTS_DIR)/6_final.spef
  set failures [eco_compare_timing $::env(RESULTS_DIR)/eco_timing_before.txt]
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  exit
}

# Load the routed channel without its written constraints
# The written constraints keep the port budgets' reference registers from
# the clock tree step, chosen on estimates. They are read again once the
# extracted wiring is in, so that each budget refers to a register at the
# mean arrival, as in sign-off.
close [open $::env(RESULTS_DIR)/eco_empty.sdc w]
load_design ../base/6_final.odb eco_empty.sdc
set block [ord::get_db_block]

# Find the hot spots of each rail, one strap pitch to a tile
set tile [eco_strap_pitch VDD TopMetal1]
set spots [eco_find_spots $::env(ECO_IR) $tile $threshold $prominence]
puts [format "%d hot spots over %.2f mV at %.2f times the power" [llength $spots] $threshold $factor]

# Time the routed channel with its extracted wiring
eco_read_spef $::env(RESULTS_DIR)/../base/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set stream [open $::env(RESULTS_DIR)/eco_timing_before.txt w]
puts $stream [eco_timing_summary "before the ECO"]
close $stream

# Repair against sign-off's own parasitics where its run judged this database
# Sign-off scales each corner's wiring, so its figures bind.
foreach {corner spef} [eco_signoff_spefs $::env(ECO_SIGNOFF) $::env(RESULTS_DIR)/../base/6_final.odb] {
  read_spef -corner $corner $spef
  set signoff_parasitics 1
}
if {[info exists signoff_parasitics]} {
  eco_timing_summary "with sign-off's parasitics"
}

# Free the filler sites and open global routing to the edits
remove_fillers
set snapshot [eco_snapshot]
global_route -start_incremental

# Clear each hot spot
lassign [eco_clear_spots ssp_channel $spots $tile] new_shapes records
eco_write_spots $::env(RESULTS_DIR)/eco_hot_spots.tsv $records

# Unroute the signal wires within half a micron of the new supply shapes
set covered [eco_nets_on $new_shapes [expr {[$block getDbUnitsPerMicron] / 2}]]
puts "unrouted [eco_unroute $covered] nets under the new supply shapes"

# Repair slew, capacitance and fanout
# The nets that the resizer changes are estimated from placement, and all
# others keep their extracted wiring.
est::set_parasitics_src placement
repair_design_helper

# Balance the register clock tree
# The new clock nets are judged by their placement estimate here, so this
# balance is coarse, and the repair on the extracted wiring below takes the
# spread to its target. A target of 0.45 ns here gave 726 buffers and an
# estimate of 0.460 ns, and the routed channel read 0.709 ns (run r26).
eco_balance_clock core_clk 0.5 8

# Give registers short of setup a later clock, within the balanced spread
# The target of 0.3 ns covers the ECO's own estimate error on the new nets;
# the extracted rounds below repeat the step on the routed wiring.
set latest [tcl::mathfunc::max {*}[dict values [eco_clock_latencies core_clk]]]
puts "gave [eco_skew_for_setup core_clk 0.3 $latest] registers short of setup a later clock"

# Repair again with the model held to half of each limit
# The resizer judges a wire by the estimate of rc.tcl, which reads some long
# routed nets well below their extracted load. An existing net can then pass
# its model while its wiring breaks the limit (a 527 um net at 2.69 ns of
# slew, run r06), and a net that the repair made can route above it (a new
# buffer at 401.5 fF, run r10). Both kinds get a second repair.
foreach net [concat [eco_limit_nets] [eco_changed_signal_nets $snapshot]] {
  rsz::repair_net_cmd $net 0 50 50
}

# Repair setup, then hold
# On a design that counts as routed, repair_timing estimates the nets that
# it changes from the incremental global routes, which fail on these
# databases once a resized pin leaves its net's guides (RSZ-0074). The nets
# that the edits have changed so far lose their wires first, so that the
# estimates stay with placement.
puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"

# Repair setup by sizing alone
# Rebuffering on 0.1.4 strung 424 rebuffer cells in chains of four or more,
# 60 of them on the interpolator's range sum, which read -1.06 ns once
# routed, and removing the chains with global routing open stopped on
# GRT-0703 (run r25). The later clocks above serve those paths instead.
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# Legalize only what the edits moved
eco_legalize $snapshot

# Reroute each net whose pins the edits changed or moved
puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"
global_route -end_incremental

# Route, and repair antennas on the new wires
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
eco_detailed_route $::env(LOG_DIR)/eco_route.log {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route $::env(LOG_DIR)/eco_route_antenna_$round.log {*}$route_args
}

# Repair on the extracted wiring
# The spread is read on the latest arrival at the kit's slower Liberty, which
# stands above the flat check's midpoint on the platform's views, so 0.55 ns
# here keeps the flat reading under the 0.6 ns limit.
eco_repair_extracted eco_route_extracted $route_args 0.2 0.03 core_clk 0.55

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Check routing and antennas
set failures {}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  lappend failures "$violations routing violations"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets"
}
set antennas [check_antennas]
if {$antennas > 0} {
  lappend failures "$antennas nets break the antenna rule"
}

# Write the ECO's database
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ECO of ssp_channel written to $::env(RESULTS_DIR)/6_1_fill.odb"
