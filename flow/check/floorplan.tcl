# Floorplan and scan targets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Targets of the specification
set utilization_target 0.53
set utilization_tolerance 0.02
set pin_edge south
set macro_orientations {R0 MX}
set channel_min 40.0
set top_signal_layer Metal5
set chain_count 4
set chain_balance 0.01

if {[info exists ::env(CHECK_CASE)]} {
  puts "applying bad input $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Measure cells and macros over the core
puts "check: utilization"
set core_area [expr {double([[$block getCoreArea] area]) / ($dbu * $dbu)}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f (%.0f um2 of cells and macros over %.0f um2)" $utilization $cell_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.3f is outside %.2f +- %.2f" $utilization $utilization_target $utilization_tolerance]
}

# Check halos, orientation and the channel that each macro's pins face
# The pins are on the master's south edge, so R0 faces them south and MX north.
puts "check: macros"
set core [$block getCoreArea]
foreach inst $macros {
  if {[$inst getHalo] eq "NULL"} {
    fail "[$inst getName] has no halo"
  }
  set orient [$inst getOrient]
  if {$orient ni $macro_orientations} {
    fail "[$inst getName] is $orient, which turns its pins off a horizontal edge"
    continue
  }
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set clearance [expr {[$box yMin] - [$core yMin]}]
  } else {
    set clearance [expr {[$core yMax] - [$box yMax]}]
  }
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$orient eq "R0" && [$other_box yMax] <= [$box yMin] && [$box yMin] - [$other_box yMax] < $clearance} {
      set clearance [expr {[$box yMin] - [$other_box yMax]}]
      set facing $other
    } elseif {$orient eq "MX" && [$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] < $clearance} {
      set clearance [expr {[$other_box yMin] - [$box yMax]}]
      set facing $other
    }
  }

  # A macro across the channel must face back, or the nets cross it
  if {$facing ne "" && [$facing getOrient] eq $orient} {
    fail "[$inst getName] faces the back of [$facing getName]"
  }
  set clearance [expr {double($clearance) / $dbu}]
  puts [format "%s %s faces a channel of %.1f um" [$inst getName] $orient $clearance]
  if {$clearance < $channel_min} {
    fail [format "%s faces %.1f um of core, under %.0f" [$inst getName] $clearance $channel_min]
  }
}

# Check that every signal pin is on its edge
puts "check: pins on the $pin_edge edge"
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge [expr {
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" :
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" : "none"}]
  if {$edge ne $pin_edge} {
    fail "pin [$bterm getName] is on the $edge edge"
  }
}

# Check signal layers in the settings and in the database
puts "check: signal layers up to $top_signal_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "signal routing reaches level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Count scan and plain flops
puts "check: scan flops"
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    fail "[$inst getName] is a plain flop ($name)"
  }
}
puts "scan flops $scan_flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}

# Trace each chain from its scan input through buffers and scan data pins
puts "check: scan chains"
proc chain_successor {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set step [chain_successor $net "scan_out\[$index\]"]
  while {[lindex $step 0] eq "flop"} {
    incr length
    set last [[lindex $step 1] getName]
    set step [chain_successor [[[lindex $step 1] findITerm Q] getNet] "scan_out\[$index\]"]
  }
  if {[lindex $step 0] ne "port"} {
    fail "chain $index does not reach scan_out\[$index\] (stopped after $length flops at $last)"
  } elseif {[string match *stage1* $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
  puts "chain $index: $length flops, last $last"
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > max(1, $chain_balance * $longest)} {
  fail "chains are unbalanced ($shortest to $longest flops)"
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}

if {$failures > 0} {
  puts "floorplan checks: $failures failures"
  exit 1
}
puts "floorplan checks: passed"
