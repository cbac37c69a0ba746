# Flat session summary

set check [lindex $argv 0]
set results [lrange $argv 1 end]
puts "$check: [llength $results] sessions"

# Read each session's verdict and figures
# A session that stopped early leaves no result, and counts as failed.
set failed {}
set worst {}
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
  set line [format "  %-12s %s" [dict get $record session] [dict get $record verdict]]
  dict for {label figure} [dict get $record figures] {
    lassign $figure value sense
    append line "  $label $value"
    set previous [expr {[dict exists $worst $label] ? [lindex [dict get $worst $label] 0] : ""}]
    if {$previous eq "" || [tcl::mathfunc::$sense $value $previous] != $previous} {
      dict set worst $label [list $value [dict get $record session]]
    }
  }
  puts $line
  if {[dict get $record verdict] ne "PASS"} {
    lappend failed [dict get $record session]
  }
}

# Name the worst of each figure
set figures [join [lmap {label figure} $worst {format "%s %s ns (%s)" $label {*}$figure}] ", "]
if {[llength $failed] > 0} {
  puts "FAIL $check: [join $failed {, }] failed; worst $figures"
  exit 1
}
puts "PASS $check: worst $figures"
