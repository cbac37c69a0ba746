# Clock balance at the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
report_clock_latency -clocks {core_clk reg_clk} -scenes slow -include_internal_latency

# Read the channel's clock tree path at the slow corner from its view
# The midpoint of the rising edge's shortest and longest path stands for the
# mean arrival at the channel's registers.
set channel_view [lsearch -inline $::env(SLOW_LIB_FILES) *ssp_channel_slow.lib]
set stream [open $channel_view]
set text [read $stream]
close $stream
set paths [regexp -all -inline {timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
if {[llength $paths] != 6} {
  error "expected one shortest and one longest rising clock tree path in $channel_view"
}
set ::channel_internal [expr {([lindex $paths 2] + [lindex $paths 5]) / 2.0}]

# Measure the channels' registers and the top's own rising-edge registers
proc core_arrivals {} {
  set channel_sum 0.0
  set channel_count 0
  set top {}
  foreach pin [get_pins u_channel*/core_clk] {
    set channel_sum [expr {$channel_sum + [get_property $pin arrival_max_rise] + $::channel_internal}]
    incr channel_count
  }
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6 && ![string match u_channel* [get_full_name $pin]]} {
      lappend top $arrival
    }
  }
  set top [lsort -real $top]
  return [list [expr {$channel_sum / $channel_count}] [lindex $top [expr {[llength $top] / 2}]]]
}

# Centre the top's registers on the channels' registers
# The tree builder delays every branch of the top to the channels' latest
# register, with chains of delay buffers. Take the same number of delay
# buffers off every chain that feeds no channel, until the median of the top's
# registers is within one buffer of the channels' mean.
proc feeds_channel {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "ssp_channel"} {
        return 1
      }
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

lassign [core_arrivals] channel_mean top_median
puts [format "channel registers %.3f ns, top registers %.3f ns at the median" $channel_mean $top_median]

# Find each chain from its last delay buffer up
set chains {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength [lsearch -all -inline $loads delaybuf_*]] > 0} {
    continue
  }
  if {[feeds_channel $output]} {
    continue
  }
  set chain [list [$inst getName]]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    lappend chain [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  lappend chains $chain
}

# Each delay buffer of a chain takes 0.108 ns at the slow corner
set step 0.108
set count [expr {int(floor(($top_median - $channel_mean) / $step))}]
set removed {}
if {$count > 0} {
  foreach chain $chains {
    lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
  lassign [core_arrivals] channel_mean top_median
}
puts [format "top registers %.3f ns at the median after %d delay buffers off %d chains" \
  $top_median [llength $removed] [llength $chains]]

# Delay the register clock to the core clock
# The core clock's tree balances to the channels' registers, so it is much
# deeper than the register clock's. Delay the register clock's root with
# buffers beside its clock mux until the mean arrival of its registers is
# within half a buffer of the core clock's at the slow corner, because the
# two domains exchange data every register clock period.
set mux [$block findInst u_reg_clock_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
set location [$mux getLocation]
set x [expr {double([lindex $location 0]) / $dbu}]
set y [expr {double([lindex $location 1]) / $dbu}]
set core [mean_clock_arrival core_clk slow]
set register [mean_clock_arrival reg_clk slow]
puts [format "core clock %.3f ns, register clock %.3f ns" $core $register]

if {$core - $register > 5.0} {
  error "the core clock arrives [expr {$core - $register}] ns after the register clock, more than a tree can explain"
}
set count 0
while {$core - $register > 0.06 && $count < 40} {
  incr count
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$root_net getName] -location [list $x $y] \
    -buffer_name reg_clock_delay_$count -net_name reg_clock_delayed_$count]
  set buffer [$block findInst [get_full_name $buffer]]
  set root_net [[$buffer findITerm X] getNet]
  estimate_parasitics -placement
  set register [mean_clock_arrival reg_clk slow]
}
if {$core - $register > 0.06} {
  error [format "the register clock is still %.3f ns early after %d delay buffers" [expr {$core - $register}] $count]
}
puts [format "register clock %.3f ns after %d delay buffers" $register $count]
detailed_placement
