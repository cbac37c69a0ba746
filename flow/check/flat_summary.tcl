# Flat session summary

set check [lindex $argv 0]
set results [lrange $argv 1 end]
puts "$check: [llength $results] sessions"

# Keep the worst value of each figure with the session that gave it
proc note_worst {worst_variable figures session} {
  upvar 1 $worst_variable worst
  dict for {label figure} $figures {
    lassign $figure value sense
    set previous [expr {[dict exists $worst $label] ? [lindex [dict get $worst $label] 0] : ""}]
    if {$previous eq "" || [tcl::mathfunc::$sense $value $previous] != $previous} {
      dict set worst $label [list $value $session]
    }
  }
}

# Read each session's verdict and figures
# A session that stopped early leaves no result, and counts as failed. Figures
# of a reference revision are printed below the session's own and never judged.
set failed {}
set worst {}
set reference_worst {}
set reference_revision ""
foreach result $results {
  set name [file rootname [file tail $result]]
  if {![file readable $result]} {
    puts [format "  %-12s did not finish, see %s.log" $name [file rootname $result]]
    lappend failed $name
    continue
  }
  set file [open $result]
  set record [read $file]
  close $file
  set session [dict get $record session]
  set line [format "  %-12s %-10s Liberty %-6s" $session [dict get $record verdict] [dict get $record revision]]
  dict for {label figure} [dict get $record figures] {
    append line "  $label [lindex $figure 0]"
  }
  puts $line
  note_worst worst [dict get $record figures] $session
  if {[dict exists $record reference]} {
    set reference [dict get $record reference]
    set reference_revision [dict get $reference revision]
    set line [format "  %-12s %-10s Liberty %-6s" "" "not judged" $reference_revision]
    dict for {label figure} [dict get $reference figures] {
      append line "  $label [lindex $figure 0]"
    }
    puts $line
    note_worst reference_worst [dict get $reference figures] $session
  }
  if {[dict get $record verdict] ne "PASS"} {
    lappend failed $session
  }
}

# Name the worst of each figure, the judged ones last
proc worst_list {worst} {
  join [lmap {label figure} $worst {format "%s %s ns (%s)" $label {*}$figure}] ", "
}
if {[dict size $reference_worst] > 0} {
  puts "$check with Liberty $reference_revision, not judged: worst [worst_list $reference_worst]"
}
if {[llength $failed] > 0} {
  puts "FAIL $check: [join $failed {, }] failed; worst [worst_list $worst]"
  exit 1
}
puts "PASS $check: worst [worst_list $worst]"
