# Buffer chain removal

# Remove chains of repair buffers
# repair_timing can string dozens of single-fanout rebuffer cells on one net,
# each move isolating the last, until the chain itself is the critical path
# (51 buf_1 in a row, 5.4 ns, in the channel's first placement at 8.0 ns).
# Chains of at least min_length such buffers are taken out whole.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  puts "remove_buffer_chains: [llength $names] buffers in chains of $min_length or more"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
