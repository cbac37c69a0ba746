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

