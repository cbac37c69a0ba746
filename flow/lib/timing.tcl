# Placed timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup binds at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "writing $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report

# Worst paths by group, then between registers alone
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 >> $report
set registers [all_registers]
report_checks -path_delay max -scenes slow -from $registers -to $registers -group_path_count 20 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay max -scenes slow -from $registers -to $registers -group_path_count 500 \
  -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt

report_worst_slack -max
report_tns -max
report_worst_slack -min
