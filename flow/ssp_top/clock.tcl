# Top clock balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)

# Read the channel's clock window
# A falling-edge register counts from the falling edge, as the flat clock
# check counts it, so the window spans both arc senses.
proc channel_window {corner} {
  set view [lsearch -inline $::env([string toupper $corner]_LIB_FILES) *ssp_channel_$corner.lib]
  set stream [open $view]
  set text [read $stream]
  close $stream
  set paths [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $paths] != 12} {
    error "expected two shortest and two longest clock tree paths in $view"
  }
  set early {}
  set late {}
  foreach {match kind value} $paths {
    lappend [expr {$kind eq "min" ? "early" : "late"}] $value
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Measure a clock pin's latency
# A pin counts with the midpoint of its early and late arrival, so the
# derates of the constraints do not move the balance.
proc latencies {pin} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set edge ""
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" setup}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $arcs finish
  if {$edge eq ""} {
    error "no clocked arc at [get_full_name $pin]"
  }
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
        set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict lappend found $corner [sta::time_sta_ui [expr {[$path arrival] - $origin}]]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}}]
}

proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc reach_of {iterms x y} {
  set longest 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set longest [expr {max($longest, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $longest
}

# Split nets over fanout 8
# The tree builder gives the root of a small gated tree up to 32 branches.
# Each group of eight neighbouring branches gets a buffer of its own, so
# that every branch of the net gains the same level.
set split 0
foreach net [$block getNets] {
  set sinks [loads $net]
  if {[$net getSigType] ne "CLOCK" || [llength $sinks] <= 8} {
    continue
  }
  set sinks [lmap sink [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] 1] $iterm}]] {lindex $sink 1}]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [lmap iterm $group {sta::find_pin [pin_name $iterm]}] \
      -location [lmap value [centre_of $group] {expr {double($value) / $dbu}}] -buffer_name clkbuf_split -net_name clknet_split
  }
  incr split
}
puts "clock balance: $split tree nets split to a fanout of 8"

# Shorten the last nets of the tree
# Where a region holds few sinks, the tree builder stops dividing it early
# and leaves its buffer in the middle of the region, up to 900 um from its
# registers, whose clock slew then breaks the limit. Such a buffer moves to
# the middle of its sinks. If they still spread too far, a copy of it on the
# same input net takes the far half along their longer extent. Neither adds
# a level to the tree. Split by x alone, a copy took two registers 1.2 mm
# apart in y and broke the slew limit on 0.256 pF of wire (run r29).
set reach [expr {150 * $dbu}]
set moved 0
set copied 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set sinks [loads $net]
  if {[llength [lsearch -all -glob [lmap iterm $sinks {[$iterm getInst] getName}] clkbuf_*]] > 0 ||
      [reach_of $sinks {*}[lrange [[$inst getFirstOutput] getAvgXY] 1 2]] <= $reach} {
    continue
  }
  set parent [[$inst findITerm A] getNet]
  if {[reach_of $sinks {*}[centre_of $sinks]] > $reach && [llength $sinks] > 1 && [llength [loads $parent]] < 8} {
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set half [expr {[llength $sinks] / 2}]
    set far [lmap sink [lrange $sinks $half end] {lindex $sink 1}]
    set sinks [lmap sink [lrange $sinks 0 $half-1] {lindex $sink 1}]
    set copy [odb::dbInst_create $block [$inst getMaster] clock_copy_$copied]
    set copy_net [odb::dbNet_create $block clock_copy_net_$copied]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy getFirstOutput] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centre_of $far]
    $copy setPlacementStatus PLACED
    incr copied
  }
  $inst setLocation {*}[centre_of $sinks]
  incr moved
}
puts "clock balance: $moved last buffers of the tree moved to their sinks, $copied of them copied"
detailed_placement
estimate_parasitics -placement

# Find the top's register and memory pins
set ::register_pins [dict create]
set memory_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![$master isBlock]} {
    dict set ::register_pins [get_full_name $pin] $pin
  } elseif {[$master getName] ne "ssp_channel"} {
    lappend memory_pins $pin
  }
}

# Collect registers below a net
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [loads $net] {
      set name [pin_name $iterm]
      set output [[$iterm getInst] getFirstOutput]
      if {[dict exists $::register_pins $name]} {
        lappend pins [dict get $::register_pins $name]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $pins
}

# Set up the delay lines
# Every tap gets a line, and so does every clock gate below a gated tap,
# because the gates' own trees differ in depth by up to 0.6 ns. A gated
# tap's line brings its latest gate to the target, and each gate's line the
# rest. Each memory gets a line too, so that it clocks with its registers
# and not with the tree builder's shallower macro tree. The tree builder can
# put a memory's BIST clock pin on another leaf, so it joins the functional
# clock pin's net and line.
set ::lines [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_*tap* [$inst getName]]} {
    continue
  }
  set tap [$inst getName]
  set tap_net [[$inst getFirstOutput] getNet]
  dict set ::lines $tap [dict create kind tap start [list $tap/A] registers [registers_below $tap_net] gates {}]
  if {![string match clock_gated_tap_* $tap]} {
    continue
  }
  set pending [list $tap_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [loads $net] {
      set output [[$iterm getInst] getFirstOutput]
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [$output getNet]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set gate [string map {\\ ""} [[$iterm getInst] getName]]
        dict set ::lines $gate [dict create kind gate start [list [pin_name $iterm]] registers [registers_below [$output getNet]] gates {}]
        dict set ::lines $tap gates [concat [dict get $::lines $tap gates] [list $gate]]
      }
    }
  }
}
foreach pin $memory_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set macro_pins {}
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
      if {[$other getNet] ne [$iterm getNet]} {
        $other disconnect
        $other connect [$iterm getNet]
      }
      lappend macro_pins [pin_name $other]
    }
  }
  dict set ::lines [get_full_name $pin] [dict create kind memory start $macro_pins registers [list $pin] gates {}]
}
estimate_parasitics -placement
puts "clock balance: [dict size $::lines] delay lines"

# Find the channel clock pins
set ::channel_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssp_channel"} {
    lappend ::channel_pins [sta::find_pin [$inst getName]/core_clk]
  }
}

# Take the target at a corner
# Every line centres its registers on the middle of the channels' register
# window: the mean arrival at the channel clock pins plus the middle of the
# view's window. The lines load the trunk less than the taps did, so the
# target is taken again at every measurement.
proc target {corner {report 0}} {
  set arrivals [lmap pin $::channel_pins {dict get [latencies $pin] $corner}]
  lassign [channel_window $corner] early late
  set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set middle [expr {$pin_mean + ($early + $late) / 2.0}]
  if {$report} {
    puts [format "clock balance %s: channel pins %s ns, channel registers %.3f to %.3f ns, target %.3f ns" $corner \
      [join [lmap arrival $arrivals {format %.3f $arrival}] " "] [expr {$pin_mean + $early}] [expr {$pin_mean + $late}] $middle]
  }
  return $middle
}

# Measure each line's shortfall
# A line counts by the middle of its registers' window, and a gated tap by
# its latest gate.
proc shortfalls {corner} {
  set target [target $corner]
  set found [dict create]
  dict for {name line} $::lines {
    set times [lmap pin [dict get $line registers] {dict get [latencies $pin] $corner}]
    dict set found $name [expr {$target - ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  dict for {name line} $::lines {
    if {[llength [dict get $line gates]] > 0} {
      dict set found $name [tcl::mathfunc::min {*}[lmap gate [dict get $line gates] {dict get $found $gate}]]
    }
  }
  return $found
}

# Lengthen lines a cell a round
# Each cell goes in at the upstream end of its line, where it drives another
# delay cell, so every cell after the first adds the same delay and the
# rounds need no estimate of it. Legalizing every round keeps the measured
# line the one that stays.
proc lengthen {kinds cell threshold} {
  for {set round 1} {$round <= 20} {incr round} {
    set added 0
    dict for {name shortfall} [shortfalls slow] {
      if {[dict get $::lines $name kind] in $kinds && $shortfall > $threshold} {
        add_delay $name $cell
        incr added
      }
    }
    if {$added == 0} {
      return
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock balance: $cell on $added lines"
  }
  error "delay lines still short after 20 rounds of $cell"
}

proc add_delay {name cell} {
  set start [lmap pin [dict get $::lines $name start] {sta::find_pin $pin}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [sta::sta_to_db_pin [lindex $start 0]]
  lassign [$first getAvgXY] found x y
  set options [list -load_pins $start -buffer_name clock_delay -net_name clock_delay_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  if {[llength $start] > 1} {
    lappend options -net [[$first getNet] getName]
  }
  set buffer [insert_buffer -buffer_cell $cell {*}$options]
  dict set ::lines $name start [list [get_full_name $buffer]/A]
}

# Build the lines
# At the slow corner a dlygate4sd3 adds about 0.65 ns, a dlygate4sd1 about
# 0.25 ns and a buf_2 about 0.1 ns, so every line ends within half a buf_2
# of the target.
foreach corner $corners {
  target $corner 1
}
foreach kinds {tap {gate memory}} {
  lengthen $kinds sg13g2_dlygate4sd3_1 0.75
  lengthen $kinds sg13g2_dlygate4sd1_1 0.3
  lengthen $kinds sg13g2_buf_2 0.05
}

# Report the balance
# A line that the trunk reaches past the target cannot be shortened, so it
# stops the flow.
foreach corner $corners {
  target $corner 1
  dict for {name shortfall} [shortfalls $corner] {
    set times [lmap pin [dict get $::lines $name registers] {dict get [latencies $pin] $corner}]
    puts [format "clock balance %s: %-56s %4d pins %.3f to %.3f ns, %+.3f ns from the target" $corner $name \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {-$shortfall}]]
    if {$corner eq "slow" && $shortfall < -0.1} {
      error "$name is [format %.3f [expr {-$shortfall}]] ns past the target, more than a delay line can take back"
    }
  }
}
