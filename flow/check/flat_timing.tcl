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
  "hold TNS" [list [format %.3f $hold_tns] min]]
set summary [format "setup slack %.3f ns (TNS %.3f ns), hold slack %.3f ns (TNS %.3f ns)" \
  $setup_slack $setup_tns $hold_slack $hold_tns]
if {$setup_slack < 0 || $hold_slack < 0} {
  write_result FAIL $figures
  puts "FAIL $session: $summary"
  exit 1
}
write_result PASS $figures
puts "PASS $session: $summary"
