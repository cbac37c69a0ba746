# Scan chains

# Stitch four chains by location once cells have positions
# Each chain takes one stretch of a serpentine through 50 um bands. Flops
# clocked through an inverter (the falling-edge SRAM input registers) stay in
# the middle of their chain, so that neither the scan input nor the scan
# output meets a half-period path. A falling-edge flop right behind a
# rising-edge one passes its bit on in the same cycle, so it adds no shift
# cycle to the chain.
set block [ord::get_db_block]
set chain_count 4
set band [expr {50 * [$block getDbUnitsPerMicron]}]

# Find the root of a flop's clock tree
# Walk up through inverters, buffers and clock gates to the clock mux or the
# clock port that starts the tree.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {[string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm ""
    foreach candidate [$driver getITerms] {
      if {[[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      return [$driver getName]
    }
  }
}

# Sort the scan flops along the serpentine
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set falling 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set falling 1
    }
  }
  set edge_of($inst) $falling
  set root_of($inst) [clock_root $inst]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $inst $falling $row [expr {$row % 2 ? -$x : $x}]]
}
set flops [lsort -integer -index 2 [lsort -integer -index 3 $flops]]
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_count 0

for {set index 0} {$index < $chain_count} {incr index} {
  set stretch [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  set order [lmap flop $stretch {lindex $flop 0}]

  # Keep the flops of each clock tree together, so that the chain changes
  # trees as few times as possible
  set roots {}
  foreach inst $order {
    if {$root_of($inst) ni $roots} {
      lappend roots $root_of($inst)
    }
  }
  set grouped {}
  foreach root $roots {
    lappend grouped {*}[lmap inst $order {expr {$root_of($inst) eq $root ? $inst : [continue]}}]
  }
  set order $grouped
  set falling [lmap inst $order {expr {$edge_of($inst) ? $inst : [continue]}}]
  set rising [lmap inst $order {expr {$edge_of($inst) ? [continue] : $inst}}]

  # Begin on the first rising-edge flop
  set head [lindex $rising 0]
  set order [linsert [lsearch -all -inline -not -exact $order $head] 0 $head]

  # End on a rising-edge flop that is no synchronizer's first stage
  set tail ""
  foreach inst [lreverse $rising] {
    if {$inst ne $head && ![string match *stage1* [$inst getName]]} {
      set tail $inst
      break
    }
  }
  set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]

  # Link scan data from the scan input through every flop
  # Where a rising-edge flop hands on to a flop of another clock tree, a
  # lock-up latch open while its clock is low holds the bit for half a
  # period, so the skew between the two trees cannot break hold.
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_inst ""
  foreach inst $order {
    if {$previous_inst ne "" && !$edge_of($previous_inst) && $root_of($previous_inst) ne $root_of($inst)} {
      set name "scan_lockup_[incr lockup_count]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set reset_net [odb::dbNet_create $block "${name}_reset"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }

  # Drive the scan output from the last flop in place of its tie cell
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "chain $index: [llength $falling] falling-edge and [llength $rising] rising-edge flops, from [$head getName] to [$tail getName]"
}
puts "$lockup_count lock-up latches between clock trees"
