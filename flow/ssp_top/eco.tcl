# Top ECO

source [file join [file dirname [info script]] .. lib eco.tcl]

# Repair nets over the fanout limit with those over slew or capacitance
# The antenna repair's diodes count as loads. In a replay of r29's ECO they
# left a buffer of the core reset's tree driving 11 pins against 8, which
# the rounds on the extracted wiring did not repair.
rename eco_limit_nets eco_slew_capacitance_nets
proc eco_limit_nets {} {
  set nets [dict create]
  foreach net [eco_slew_capacitance_nets] {
    dict set nets [get_full_name $net] $net
  }
  with_output_to_variable report {report_check_types -max_fanout -violators}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}

# Hot-spot rule
# The top's share of the drop budget is 10.8 mV at the workload's power.
# Drops are taken at 1.25 times that power, where a hot spot reaches a fifth
# of the budget and stands a twentieth of it above the tiles around it.
set factor 1.25
set budget [expr {10.8 * $factor}]
set threshold [expr {0.2 * $budget}]
set prominence [expr {0.05 * $budget}]

# Analyse the grid from the chip's taps
# The analysis runs in a session without timing views, because the grid
# solver adds each cell's own Liberty power to the power that is set. The
# taps are the grid's only pins, and each channel draws the power of the
# channel's own run.
if {$::env(ECO_STEP) eq "ir"} {
  read_db $::env(ECO_DB)
  eco_kit_resistance
  set channel_power [eco_power_total [eco_read_power $::env(ECO_CHANNEL_SIGNOFF)/power/instances.tsv]]
  eco_set_power [eco_read_power $::env(ECO_SIGNOFF)/power/instances.tsv] $factor \
    [dict create ssp_channel $channel_power]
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

# Load the routed top without its constraints
# The written constraints keep the port budgets' reference registers from
# the clock tree step, chosen on estimates. On the routed top of r13 the
# reference of the scan inputs clocked 0.094 ns after the mean arrival at the
# fast corner, so a hold miss of 0.013 ns in sign-off read +0.134 ns here.
# The constraints are read once the extracted wiring is in, so that each
# budget refers to a register at the mean, as in sign-off.
close [open $::env(RESULTS_DIR)/eco_empty.sdc w]
load_design ../base/6_final.odb eco_empty.sdc
set block [ord::get_db_block]

# Find the hot spots of each rail, one strap pitch to a tile
set tile [eco_strap_pitch VDD TopMetal1]
set spots [eco_find_spots $::env(ECO_IR) $tile $threshold $prominence]
puts [format "%d hot spots over %.2f mV at %.2f times the power" [llength $spots] $threshold $factor]

# Read the constraints on sign-off's parasitics where its run judged this database
# Sign-off scales each corner's wiring, so its figures bind.
set signoff_spefs [eco_signoff_spefs $::env(ECO_SIGNOFF) $::env(RESULTS_DIR)/../base/6_final.odb]
if {[llength $signoff_spefs]} {
  foreach {corner spef} $signoff_spefs {
    read_spef -corner $corner $spef
  }
} else {
  eco_read_spef $::env(RESULTS_DIR)/../base/6_final.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Time the routed top with its extracted wiring
eco_read_spef $::env(RESULTS_DIR)/../base/6_final.spef
set stream [open $::env(RESULTS_DIR)/eco_timing_before.txt w]
puts $stream [eco_timing_summary "before the ECO"]
close $stream

# Repair against sign-off's own parasitics
foreach {corner spef} $signoff_spefs {
  read_spef -corner $corner $spef
}
if {[llength $signoff_spefs]} {
  eco_timing_summary "with sign-off's parasitics"
}

# Free the filler sites and open global routing to the edits
remove_fillers
set snapshot [eco_snapshot]
global_route -start_incremental

# Clear each hot spot
lassign [eco_clear_spots ssp_top $spots $tile] new_shapes records
eco_write_spots $::env(RESULTS_DIR)/eco_hot_spots.tsv $records

# Unroute the signal wires within half a micron of the new supply shapes
set covered [eco_nets_on $new_shapes [expr {[$block getDbUnitsPerMicron] / 2}]]
puts "unrouted [eco_unroute $covered] nets under the new supply shapes"

# Hang the channels' scan enable line on the pin's own net
# Placement builds the line of buf_16 stations on the net behind the input
# buffer. The flow's hold repair then put a delay cell between the pin and
# that buffer, and a drive-4 and a drive-1 fanout buffer stood between the
# buffer and the first station. The line started 1.61 ns after the pin at
# the slow corner, and the channels' falling-edge memory input registers
# took scan_en 0.860 ns late in the flat shift timing (run r30). The first
# station now takes the pin's net, about 250 um from the pin, and the top's
# other loads keep the delay cell and the buffers. The hold and extracted
# repairs below time the new paths as any others.
set first_stations {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_station* [$inst getName]] &&
      ![string match scan_enable_line* [[[$inst findITerm A] getNet] getName]]} {
    lappend first_stations $inst
  }
}
if {[llength $first_stations] != 1} {
  eco_fail "found [llength $first_stations] first stations of the scan enable line, not one"
}
set station_input [[lindex $first_stations 0] findITerm A]
set pin_net [[$block findBTerm scan_en] getNet]
puts "scan_en: [[lindex $first_stations 0] getName] moves from [[$station_input getNet] getName] to [$pin_net getName]"
$station_input disconnect
$station_input connect $pin_net

# Delay the register port's outputs for the shift mode
# In the shift mode every port is timed on the scan clock from its mean
# arrival over both levels. The register clock's tree reaches its registers
# about 0.19 ns before that mean at the fast corner, and the flat timing
# read 24 of the 39 timed s_axil outputs under 0.06 ns of hold, the worst
# at -0.008 ns (run r30). Each timed one gets a delay cell between its
# output buffer and its pin, about 0.25 ns at the fast corner, and the two
# tied low keep their tie cells. The outputs' functional budget (8.7 ns of
# the register clock's period) leaves them about 5 ns of setup slack. The
# cell goes after the buffer, so that the nets from the registers, some of
# which run the length of the corridor beside the weight table, keep their
# wiring: with the cells ahead of the buffers or the buffers resized, the
# ECO rerouted those nets, and nets across the corridor then routed around
# u_channel2 (over 5 mm each, up to 3.3 ns of slew against 2.5 ns).
set delayed 0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![string match s_axil_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set drivers [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    eco_fail "[$bterm getName] has [llength $drivers] drivers"
  }
  set buffer [[lindex $drivers 0] getInst]
  if {[string match sg13g2_tie* [[$buffer getMaster] getName]]} {
    continue
  }
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    eco_fail "[$bterm getName] is driven by [[$buffer getMaster] getName], not an output buffer"
  }
  lassign [$buffer getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_hold_ -net_name port_hold_net_
  incr delayed
}
puts "gave $delayed register port outputs a delay cell after the output buffer"

# Repair slew, capacitance and fanout
# The nets that the resizer changes are estimated from placement, and all
# others keep their extracted wiring.
est::set_parasitics_src placement
repair_design_helper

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

# Finish by sizing if rebuffering stops
# Rebuffering a routed net from its global route can stop when a pin has
# moved off its segments (GRT-0703 on the top at 8.0 ns, run r24). The moves
# made until then stand, and sizing and swaps go on from there. Removing a
# buffer or sizing a cell can stop the same way (run r29), so each stop
# takes the wires off the nets changed so far before repair goes on. In run
# r30 it stopped five times, each attempt gaining some slack (0.011 to
# 0.183 ns on the estimates), so it goes on up to twelve times and then
# leaves the rest to the rounds on the extracted wiring.
set options {}
for {set attempt 1} {[catch {repair_timing_helper -setup {*}$options} message]} {incr attempt} {
  puts "setup repair stopped ($message), going on without buffering"
  puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"
  if {$attempt == 12} {
    puts "setup repair stopped $attempt times, the rest is left to the rounds on the extracted wiring"
    break
  }
  set options -skip_buffering
}
puts "removed [eco_remove_unconnected $snapshot] new cells that drive nothing"
repair_timing_helper -hold

# Legalize only what the edits moved, with diodes at the channels
set ::eco_partition_masters {ssp_channel}
puts "placed [eco_partition_antennas $snapshot] antenna diodes at the channels"

# Give a diode to each net at a channel that has none
# The channel's abstract has no antenna areas, so the flow puts a diode
# beside each gate that a channel drives before global routing. The repair
# after global routing then buffered 15 nets from the channels' profile
# outputs at the channel's edge and left each diode on the net beyond the
# new buffer, so the gates of those buffers had none. The stricter antenna
# deck read four of them at cumulative ratios of 231.7 to 287.8 against 200
# (run r31). Each gate at risk on such a net now gets a diode beside it.
set block_diode [[ord::get_db] findMaster sg13g2_antennanp]
set lacking 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set at_channel 0
  set drives 0
  set protected 0
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $::eco_partition_masters} {
      set at_channel 1
      if {[$iterm isOutputSignal]} {
        set drives 1
      } else {
        lappend gates $iterm
      }
    } elseif {$master eq "sg13g2_antennanp"} {
      set protected 1
    } elseif {[$iterm isInputSignal]} {
      lappend gates $iterm
    }
  }
  if {!$at_channel || $protected} {
    continue
  }
  if {!$drives} {
    set gates [lmap iterm $gates {expr {[[[$iterm getInst] getMaster] getName] in $::eco_partition_masters ? $iterm : [continue]}}]
  }
  foreach gate $gates {
    lassign [lrange [$gate getAvgXY] end-1 end] x y
    set index [incr ::eco_antenna_count]
    while {[$block findInst "eco_antenna_$index"] ne "NULL"} {
      set index [incr ::eco_antenna_count]
    }
    set cell [odb::dbInst_create $block $block_diode "eco_antenna_$index"]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr lacking
  }
}
puts "placed $lacking antenna diodes on nets at the channels that had none"
eco_legalize $snapshot

# Reroute each net whose pins the edits changed or moved
# The clock nets that no edit changed keep their wiring, so that the trunk
# and the tree stay as they were balanced.
puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"
set ::eco_keep_clock_wiring 1
eco_end_global_route $snapshot

# Route, and repair antennas on the new wires
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
eco_detailed_route $::env(LOG_DIR)/eco_route.log {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route $::env(LOG_DIR)/eco_route_antenna_$round.log {*}$route_args
}

# Repair on the extracted wiring
# Setup is held 0.2 ns above zero, because flat timing across both levels
# read the top's own paths up to 0.13 ns worse than the top's sign-off did
# (run r13). The rounds judge slew by the Liberty limits, as sign-off does.
# The flow's own 1 ns bound serves repair on estimates. Held here, it puts
# the channels' profile returns and the test outputs over a limit that
# sign-off does not set, and every round would try to repair them.
set stream [open $::env(RESULTS_DIR)/../base/6_final.sdc]
if {![regexp {set_max_transition (\S+) \[current_design\]} [read $stream] -> flow_bound]} {
  eco_fail "the routed database's constraints set no slew bound"
}
close $stream
set_max_transition 100 [current_design]
eco_repair_extracted eco_route_extracted $route_args 0.2 0.03
set_max_transition $flow_bound [current_design]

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
puts "ECO of ssp_top written to $::env(RESULTS_DIR)/6_1_fill.odb"
