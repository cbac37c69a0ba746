# Flat timing across both levels

set check "flat timing"
set kit_scene 1
source [file join [file dirname [info script]] flat_session.tcl]
puts "$session: timing"

# Find the memory inputs that are timed for hold
set macro_inputs {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e6} {
      lappend macro_inputs $pin
    }
  }
}
if {[llength $macro_inputs] == 0} {
  stop "no memory input pin is timed"
}

# Measure worst slack and total negative slack of one scene
# OpenSTA gives a slack of about 1e30 when no path is timed.
proc measure {scene} {
  set setup_slack [sta::worst_slack -max -scene $scene]
  set setup_tns [sta::total_negative_slack -max -scene $scene]
  set hold_slack [sta::worst_slack -min -scene $scene]
  set hold_tns [sta::total_negative_slack -min -scene $scene]
  foreach slack [list $setup_slack $hold_slack] {
    if {abs($slack) > 1e6} {
      stop "no path is timed in scene $scene"
    }
  }

  # Take the hold slack of every memory input from this scene's paths alone
  # The slack_min property is the worst over all scenes. A path's tag names
  # its scene second.
  set macro_hold 1e30
  set macro_pin ""
  foreach pin $::macro_inputs {
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $scene} {
          continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $macro_hold} {
          set macro_hold $slack
          set macro_pin [get_full_name $pin]
        }
      }
      $paths finish
    }
  }
  if {$macro_pin eq ""} {
    stop "no hold path at a memory input in scene $scene"
  }
  puts [format "%s: scene %s, macro input hold slack %.3f ns at %s, over %d pins" \
    $::session $scene $macro_hold $macro_pin [llength $::macro_inputs]]

  return [dict create "setup slack" $setup_slack "setup TNS" $setup_tns "hold slack" $hold_slack \
    "hold TNS" $hold_tns "macro input hold slack" $macro_hold]
}

# Summarize one scene, and format its figures for the summary of all sessions
proc summary {values} {
  format "setup slack %.3f ns (TNS %.3f ns), hold slack %.3f ns (TNS %.3f ns)" \
    [dict get $values "setup slack"] [dict get $values "setup TNS"] \
    [dict get $values "hold slack"] [dict get $values "hold TNS"]
}

proc figures {values} {
  dict map {label value} $values {list [format %.3f $value] min}
}

set values [measure signoff]
set kit_values [measure kit]

# Write the worst paths of every group in each scene
foreach scene {signoff kit} report [list $out.rpt $out.kit.rpt] {
  puts "$session: writing $report"
  report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $report
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $report
}

# Time the scan enable from the tester in the shift mode
# Sign-off holds scan_en at 1 in this mode, so no sign-off run times it. Here
# it is released and driven 10 ns after the scan clock edge, as every input
# is, and each scan flop and clock gate must take it by its next active edge,
# the falling one for the memory input registers.
if {$mode eq "shift"} {
  puts "$session: timing scan_en from the tester"
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports scan_en]
  set enable_pins [get_pins -hierarchical */SCE]
  if {[llength $enable_pins] == 0} {
    stop "no scan enable pin found"
  }
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -scenes signoff -group_path_count 1]
  if {[llength $paths] != 1} {
    stop "found [llength $paths] worst paths from scan_en"
  }
  set path [lindex $paths 0]
  set enable_slack [get_property $path slack]
  if {$enable_slack eq "" || abs($enable_slack) > 1e6} {
    stop "no path from scan_en is timed"
  }
  set points [get_property $path points]
  set settling [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts [format "%s: scan_en setup slack %.3f ns at %s, %.3f ns from the pin, %d scan enable pins" \
    $session $enable_slack [get_full_name [get_property $path endpoint]] $settling [llength $enable_pins]]
  dict set values "scan_en setup slack" $enable_slack
}

# Judge the signoff scene alone
puts "$session: kit Liberty [dict get $revisions kit], not judged: [summary $kit_values]"
set summary "Liberty [dict get $revisions signoff], [summary $values]"
if {[dict exists $values "scan_en setup slack"]} {
  append summary [format ", scan_en setup slack %.3f ns" [dict get $values "scan_en setup slack"]]
}
if {[dict get $values "setup slack"] < 0 || [dict get $values "hold slack"] < 0 ||
    ([dict exists $values "scan_en setup slack"] && [dict get $values "scan_en setup slack"] < 0)} {
  write_result FAIL [figures $values] [figures $kit_values]
  puts "FAIL $session: $summary"
  exit 1
}
write_result PASS [figures $values] [figures $kit_values]
puts "PASS $session: $summary"
