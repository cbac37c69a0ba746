# Clock skew and insertion across both levels

set check "clock tree"
source [file join [file dirname [info script]] flat_session.tcl]

# Limits of the specification
# Insertion is judged at the slow corner alone, skew at every corner.
set skew_clock core_clk
set limits [list insertion [expr {$corner eq "slow" ? 5.1 : ""}] "block skew" 0.8]
foreach channel $channels {
  dict set limits "$channel skew" 0.6
}

# Find the active edge of a clock pin from its arcs
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Collect the latency of every clock at one pin and side
# A path tag names the clock and the edge it started from, so a falling-edge
# register counts from the falling edge of its clock.
proc latencies {pin edge side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
      stop "unparsed path tag at [get_full_name $pin]: $tag"
    }
    if {$kind eq "ideal"} {
      stop "[get_full_name $pin] has an ideal arrival of $clock"
    }
    set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency [sta::time_sta_ui [expr {[$path arrival] - $origin}]]
    set other [expr {[dict exists $found $clock] ? [dict get $found $clock] : $latency}]
    dict set found $clock [tcl::mathfunc::$side $latency $other]
  }
  $paths finish
  return $found
}

# Measure every register and memory clock pin
# Each pin counts with the midpoint of its early and late arrival, so the
# derates of the constraints widen neither insertion nor skew.
puts "$session: clock arrivals"
sta::find_timing
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    stop "no clocked arc at [get_full_name $pin]"
  }
  set early [latencies $pin $edge min]
  set late [latencies $pin $edge max]
  if {[dict size $late] == 0} {
    incr unclocked
    continue
  }
  set kind [expr {[get_property [get_property [$pin instance] liberty_cell] is_memory] ? "memory" : "register"}]
  dict for {clock latency} $late {
    if {![dict exists $early $clock]} {
      stop "[get_full_name $pin] has no early arrival of $clock"
    }
    lappend arrivals [list [expr {([dict get $early $clock] + $latency) / 2.0}] [get_full_name $pin] $clock $kind]
  }
}
puts "$session: [llength $arrivals] clock arrivals, $unclocked clock pins without a clock"

set listing $out.arrivals
puts "$session: writing $listing"
set file [open $listing w]
foreach arrival [lsort -real -decreasing -index 0 $arrivals] {
  puts $file [format "%.3f %s %s %s" {*}$arrival]
}
close $file

# Group the arrivals
# Memory clock pins count in the skew of their channel and of the block, as
# register clock pins do, and their own spread is reported beside. Other
# clocks are reported without a limit.
set groups {}
foreach arrival $arrivals {
  lassign $arrival latency name clock kind
  dict lappend groups insertion $latency
  if {$clock ne $skew_clock} {
    dict lappend groups "$clock spread" $latency
    continue
  }
  dict lappend groups "block skew" $latency
  set channel [lindex [split $name /] 0]
  if {$channel in $channels} {
    dict lappend groups "$channel skew" $latency
  }
  if {$kind eq "memory"} {
    dict lappend groups "memory spread" $latency
  }
}

# Judge insertion and skew
set figures {}
set failures {}
dict for {label limit} $limits {
  if {![dict exists $groups $label]} {
    stop "no clock pin for $label"
  }
}
set order [list insertion {*}[lmap channel $channels {string cat $channel " skew"}] "block skew"]
foreach label [lsort -dictionary [dict keys $groups]] {
  if {$label ni $order} {
    lappend order $label
  }
}
foreach label $order {
  set times [dict get $groups $label]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set value [expr {$label eq "insertion" ? $high : $high - $low}]
  set limit [expr {[dict exists $limits $label] ? [dict get $limits $label] : ""}]
  set line [format "%-18s %6d pins %7.3f to %7.3f ns, %.3f ns" $label [llength $times] $low $high $value]
  if {$limit ne ""} {
    append line [format " (limit %.1f ns)" $limit]
    if {$value > $limit} {
      lappend failures [format "%s %.3f ns over %.1f ns" $label $value $limit]
    }
  }
  puts "$session: $line"
  lappend figures $label [list [format %.3f $value] max]
}

set worst_channel [tcl::mathfunc::max {*}[lmap channel $channels {lindex [dict get $figures "$channel skew"] 0}]]
set summary [format "insertion %s ns, channel skew up to %s ns, block skew %s ns" \
  [lindex [dict get $figures insertion] 0] $worst_channel [lindex [dict get $figures "block skew"] 0]]
if {[llength $failures] > 0} {
  write_result FAIL $figures
  puts "FAIL $session: [join $failures {, }]"
  exit 1
}
write_result PASS $figures
puts "PASS $session: $summary"
