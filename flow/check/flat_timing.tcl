# Flat timing across both levels

set check "flat timing"
source [file join [file dirname [info script]] flat_session.tcl]

# Measure worst slack and total negative slack
puts "$session: timing"
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# OpenSTA gives a slack of about 1e30 when no path is timed
foreach slack [list $setup_slack $hold_slack] {
  if {abs($slack) > 1e6} {
    stop "no path is timed"
  }
}

# Measure hold at every memory input after the tree
set macro_hold 1e30
set macro_pin ""
set macro_pins 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    incr macro_pins
    if {$slack < $macro_hold} {
      set macro_hold $slack
      set macro_pin [get_full_name $pin]
    }
  }
}
if {$macro_pins == 0} {
  stop "no memory input pin is timed"
}
puts [format "%s: macro input hold slack %.3f ns at %s, over %d pins" $session $macro_hold $macro_pin $macro_pins]

# Write the worst paths of every group
set report $out.rpt
puts "$session: writing $report"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 >> $report

# Judge both checks
set figures [list \
  "setup slack" [list [format %.3f $setup_slack] min] \
  "setup TNS" [list [format %.3f $setup_tns] min] \
  "hold slack" [list [format %.3f $hold_slack] min] \
  "hold TNS" [list [format %.3f $hold_tns] min] \
  "macro input hold slack" [list [format %.3f $macro_hold] min]]
set summary [format "setup slack %.3f ns (TNS %.3f ns), hold slack %.3f ns (TNS %.3f ns)" \
  $setup_slack $setup_tns $hold_slack $hold_tns]
if {$setup_slack < 0 || $hold_slack < 0} {
  write_result FAIL $figures
  puts "FAIL $session: $summary"
  exit 1
}
write_result PASS $figures
puts "PASS $session: $summary"
