# Placement repair

# Share tie cells between neighbours
# The floorplan gives every tied pin a tie cell of its own, and every flop
# without a reset ties its reset pin high, so most ties serve one pin. Keep one
# tie for up to eight cell pins in each square of 20 um, at their centre, where
# legalization finds it a site. Macro pins keep their own ties, since a tie
# shared along a macro edge breaks the macro pins' slew limit.
proc share_ties {master port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {20 * $dbu}]
  set groups [dict create]
  set ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr ties
    set net [[$inst findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || [[$load getMaster] isBlock]} {
        continue
      }
      lassign [$load getLocation] x y
      dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [list $x $y $iterm $inst]
    }
  }

  set kept 0
  dict for {key loads} $groups {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set tie [lindex $group 0 3]
      set net [[$tie findITerm $port] getNet]
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign $load x y iterm old_tie
        incr x_sum $x
        incr y_sum $y
        if {$old_tie eq $tie} {
          continue
        }
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {[llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $old_tie
          odb::dbNet_destroy $old_net
        }
      }
      $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      incr kept
    }
  }
  puts "share_ties: $master from $ties to $kept cells"
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Repair setup before legalization, so that the placed database carries
# sized gates rather than the fanout trees of buf_1 that repair_design builds
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Undo buffer chains, then size without new buffers
source [file join [file dirname [info script]] chains.tcl]
if {[remove_buffer_chains 4] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp -skip_buffering
}
