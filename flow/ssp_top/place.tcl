# Top placement setup

set block [ord::get_db_block]

# Find the memory wrappers
set wrappers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ssp_channel"} {
    lappend wrappers [regsub {\.u_macro$} [$inst getName] ""]
  }
}

proc wrapper_of {inst wrappers} {
  foreach wrapper $wrappers {
    if {[string first "$wrapper." [$inst getName]] == 0} {
      return $wrapper
    }
  }
  return ""
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Give each memory its own copy of a shared input gate
# Synthesis merges the gates that the wrappers build alike from the BIST
# controller's outputs, so one gate fed the falling-edge registers of three
# memories up to 1.8 mm apart, and placement put it at the far one. Its
# half-period path to the weight table then missed setup by 0.203 ns (run
# r29). Each wrapper gets a copy of every gate that drives the data inputs
# of registers in more than one wrapper, as synthesis gives with the
# wrappers kept.
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_register $inst] || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set by_wrapper [dict create]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [is_register $load] && [[$iterm getMTerm] getName] eq "D"} {
      set wrapper [wrapper_of $load $wrappers]
      if {$wrapper ne ""} {
        dict lappend by_wrapper $wrapper $iterm
      }
    }
  }
  if {[dict size $by_wrapper] < 2} {
    continue
  }
  foreach wrapper [lrange [lsort [dict keys $by_wrapper]] 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] memory_copy_$copies]
    set copy_net [odb::dbNet_create $block memory_copy_net_$copies]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm [dict get $by_wrapper $wrapper] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "memory inputs: [$inst getName] ([[$inst getMaster] getName]) copied for $wrapper"
    incr copies
  }
}
puts "memory inputs: $copies gates copied for the wrappers that share them"
