# Placement repair of constant and reset nets

# Free the test mode pin for repair
# Case analysis holds test_mode at 0 in the flow, so repair would skip its
# net, which runs from the west pins to every channel and clock multiplexer.
# Later stages read the constraints again.
unset_case_analysis [get_ports test_mode]

# Split a group of sinks in two along its longer side until each holds eight
proc split_sinks {sinks} {
  if {[llength $sinks] <= 8} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# Build a balanced buffer tree on a net, level by level from its sinks
# Each group of up to eight sinks gets a buffer at its centre. Leaves are
# buf_4 and every level above buf_8, and repair buffers the long wires.
proc fanout_tree {net} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set count [llength $sinks]
  set level 0
  set buffers 0
  while {[llength $sinks] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    foreach group [split_sinks $sinks] {
      set name "[$net getName]_tree_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        lassign $sink x y iterm
        incr x_sum $x
        incr y_sum $y
        $iterm disconnect
        $iterm connect $branch
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "fanout_tree: [$net getName] drives $count sinks through $buffers buffers in $level levels"
}

# Give each synchronized reset a tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *reset_sync.u_bypass [$inst getName]]} {
    fanout_tree [[$inst findITerm X] getNet]
  }
}

# Run the channels' scan enable on a line of its own
# Left to repair, scan_en reached u_channel2's pin 3.7 ns after the block's
# through fanout buffers of drive 1 and 2 at up to 0.5 ns of slew, and the
# channel's falling-edge memory input registers took it 0.398 ns late in
# the flat shift timing (run r29). As on the clock trunk, buf_16 stations
# 800 um apart carry it along the strip below the channel pins, each
# station taking the pins nearest to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && ![[[[lindex $port_loads 0] getInst] getMaster] isBlock]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] getFirstOutput] getNet]
}
set channel_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "ssp_channel"} {
    lassign [$iterm getAvgXY] found x y
    lappend channel_pins [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
if {[llength $channel_pins] != 4} {
  error "scan_en reaches [llength $channel_pins] channel pins, not four"
}
lassign [[$scan_enable getFirstOutput] getAvgXY] found root_x root_y
set line_y [expr {[lindex $channel_pins 0 1] - 20 * $dbu}]
set last_x [tcl::mathfunc::max {*}[lmap pin $channel_pins {lindex $pin 0}]]
set step [expr {800 * $dbu}]
set stations {}
for {set x $root_x} {$x < $last_x} {incr x $step} {
  lappend stations $x
}
set nearest [dict create]
foreach pin $channel_pins {
  set distances [lmap x $stations {expr {abs($x - [lindex $pin 0])}}]
  dict lappend nearest [lsearch $distances [tcl::mathfunc::min {*}$distances]] [lindex $pin 2]
}
set next ""
for {set index [expr {[llength $stations] - 1}]} {$index >= 0} {incr index -1} {
  set loads [expr {[dict exists $nearest $index] ? [dict get $nearest $index] : {}}]
  if {$next ne ""} {
    lappend loads $next
  }
  set station [insert_buffer -buffer_cell sg13g2_buf_16 -net [$scan_enable getName] \
    -load_pins [lmap name $loads {sta::find_pin $name}] \
    -location [list [expr {double([lindex $stations $index]) / $dbu}] [expr {double($line_y) / $dbu}]] \
    -buffer_name scan_enable_station -net_name scan_enable_line]
  set next [get_full_name $station]/A
}
puts "scan_en: [llength $stations] stations carry it to the four channel pins"

# Place each macro pin's tie beside its pin
# Global placement left the weight table's 129 ties about 330 um east of its
# pins, beyond the table, so their nets crossed it and overflowed global
# routing there (run r09). Each tie now stands 6 um outside the macro edge
# nearest its pin, which is just past the halo.
set block [ord::get_db_block]
set reach [expr {6 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set output [lsearch -inline -exact -index 1 [lmap iterm [$tie getITerms] {list $iterm [$iterm getIoType]}] OUTPUT]
  set net [[lindex $output 0] getNet]
  foreach iterm [$net getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set edge [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sides [list \
      [expr {$x - [$edge xMin]}] [list [expr {[$edge xMin] - $reach - [[$tie getMaster] getWidth]}] $y] \
      [expr {[$edge xMax] - $x}] [list [expr {[$edge xMax] + $reach}] $y] \
      [expr {$y - [$edge yMin]}] [list $x [expr {[$edge yMin] - $reach - [[$tie getMaster] getHeight]}]] \
      [expr {[$edge yMax] - $y}] [list $x [expr {[$edge yMax] + $reach}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    $tie setLocation {*}$nearest
    incr moved
    break
  }
}
puts "placed $moved ties beside their macro pins"

