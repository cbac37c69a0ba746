# Timing repair on the clock tree

# Give distant registers on inner tree nets a buffer of their own
# The tree builder can leave a register on a net that also drives the next
# level of the tree, across a wire longer than a leaf cluster, whose slew
# breaks the clock pins' limit.
set block [ord::get_db_block]
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set net [[$inst findITerm X] getNet]
  set buffers 0
  set sinks {}
  set far 0
  set x_sum 0
  set y_sum 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$load getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(clkbuf|delaybuf)_} [$load getName]]} {
      incr buffers
      continue
    }
    if {[string match clkload* [$load getName]]} {
      continue
    }
    lappend sinks [string map {\\ ""} [$load getName]]
    lassign [$load getLocation] x y
    incr x_sum $x
    incr y_sum $y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set far 1
    }
  }
  if {$buffers == 0 || !$far} {
    continue
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[get_property $pin direction] eq "input" && [string range $name 0 [string last / $name]-1] in $sinks} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [llength $sinks]} {
    error "found [llength $pins] of [llength $sinks] sink pins on [$net getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x_sum) / [llength $sinks] / $dbu}] [expr {double($y_sum) / [llength $sinks] / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location $location \
    -buffer_name clkbuf_sink_
  incr split
}
puts "gave $split groups of distant inner tree sinks a buffer"

# Read the constraints again with the tree built, so that port budgets count
# from the registers' mean clock arrival rather than the clock pin
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance clocks that meet apart from the tree builder
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# Repair setup, then hold at both corners with the flow's margin
repair_timing_helper -setup

# Undo buffer chains, then size without new buffers
source [file join [file dirname [info script]] chains.tcl]
if {[remove_buffer_chains 4] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
