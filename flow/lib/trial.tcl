# Timing by unit

# Read the placed database, or a later one with its own wiring estimate
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_trial.rpt
set stream [open $report w]
puts "writing $report"
puts $stream "$stage timing of $::env(DESIGN_NAME) at [get_property [get_clocks core_clk] period] ns, slow corner"

# Collect the setup slack of every timing endpoint
set slacks {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e9} {
    continue
  }
  lappend slacks [list [get_full_name $pin] $slack]
}
set worst_slack [lindex [lsort -real -index 1 $slacks] 0 1]
set total 0.0
foreach item $slacks {
  set total [expr {$total + min(0.0, [lindex $item 1])}]
}
puts $stream "[llength $slacks] endpoints, worst setup slack [format %.3f $worst_slack] ns, total [format %.1f $total] ns"

# Bin the slacks by 0.2 ns
puts $stream "\nslack histogram (ns)"
array set bins {}
foreach item $slacks {
  set bin [expr {int(floor([lindex $item 1] / 0.2))}]
  if {$bin > 10} {
    set bin 10
  }
  incr bins($bin)
}
foreach bin [lsort -integer [array names bins]] {
  set low [format %+.1f [expr {$bin * 0.2}]]
  set label [expr {$bin == 10 ? ">= +2.0" : "$low .. [format %+.1f [expr {($bin + 1) * 0.2}]]"}]
  puts $stream [format "  %-14s %6d" $label $bins($bin)]
}

# Keep the worst endpoint of each unit
# A unit is the first level of the hierarchical name, with its index.
array set worst {}
foreach item $slacks {
  lassign $item name slack
  set unit [lindex [split $name /] 0]
  if {[llength [split $name /]] == 1} {
    set unit "(port)"
  } elseif {[string match *.* $unit]} {
    set unit [lindex [split $unit .] 0]
  } else {
    set unit "(top cells)"
  }
  if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 1]} {
    set worst($unit) [list $name $slack]
  }
}
puts $stream "\nworst setup endpoint of each unit"
foreach unit [lsort [array names worst]] {
  lassign $worst($unit) name slack
  puts $stream [format "  %-28s %+.3f  %s" $unit $slack $name]
}

# Report the worst path of each unit below the target
puts $stream "\nworst path of each unit with less than 5% of the period"
set margin [expr {0.05 * [get_property [get_clocks core_clk] period]}]
close $stream
foreach unit [lsort [array names worst]] {
  lassign $worst($unit) name slack
  if {$slack >= $margin} {
    continue
  }
  set object [expr {$unit eq "(port)" ? [get_ports $name] : [get_pins $name]}]
  set path [sta::redirect_string_begin]
  report_checks -path_delay max -to $object -format full_clock_expanded -fields {fanout slew} -digits 3
  set text [sta::redirect_string_end]
  set stream [open $report a]
  puts $stream "\n== $unit"
  puts $stream $text
  close $stream
}
puts "done"
