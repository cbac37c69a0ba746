# Scan chains

# Stitch four chains by location once cells have positions
# Each chain takes one stretch of a serpentine through 50 um bands. Flops
# clocked through an inverter (the falling-edge SRAM input registers) lead
# their chain, because a rising-edge flop ahead of a falling-edge one would
# hand its bit on in the same cycle. Every chain so ends on a rising edge.
set block [ord::get_db_block]
set chain_count 4
set band [expr {50 * [$block getDbUnitsPerMicron]}]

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
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $inst $falling $row [expr {$row % 2 ? -$x : $x}]]
}
set flops [lsort -integer -index 2 [lsort -integer -index 3 $flops]]
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set scan_enable [[$block findBTerm scan_en] getNet]

for {set index 0} {$index < $chain_count} {incr index} {
  set stretch [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  set falling [lmap flop $stretch {expr {[lindex $flop 1] ? [lindex $flop 0] : [continue]}}]
  set rising [lmap flop $stretch {expr {[lindex $flop 1] ? [continue] : [lindex $flop 0]}}]

  # Keep a synchronizer's first stage off the end of the chain
  if {[string match *stage1* [[lindex $rising end] getName]]} {
    set rising [linsert [lrange $rising 0 end-1] 0 [lindex $rising end]]
  }

  # Link scan data from the scan input through every flop
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst [concat $falling $rising] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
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
  puts "chain $index: [llength $falling] falling-edge and [llength $rising] rising-edge flops, ends at [[lindex $rising end] getName]"
}
