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

# Move cells off the macros
# repair_design puts wire buffers on the straight line between driver and
# load, which can lie over a hardened channel, far beyond the legalizer's
# reach (wire9729 in the top's first placement at 8.0 ns). Each such cell
# goes to the nearest point outside every macro's outline.
proc on_macro {outlines x y width height} {
  foreach outline $outlines {
    lassign $outline x_low y_low x_high y_high
    if {$x + $width > $x_low && $x < $x_high && $y + $height > $y_low && $y < $y_high} {
      return $outline
    }
  }
  return ""
}

set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set outline [on_macro $outlines $x $y $width $height]
  if {$outline eq ""} {
    continue
  }

  # Try the four sides of each macro met on the way out, nearest first
  set candidates {}
  set seen {}
  while {$outline ne "" && $outline ni $seen} {
    lappend seen $outline
    lassign $outline x_low y_low x_high y_high
    foreach {new_x new_y} [list [expr {$x_low - $width - $margin}] $y [expr {$x_high + $margin}] $y \
        $x [expr {$y_low - $height - $margin}] $x [expr {$y_high + $margin}]] {
      if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] \
          || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
        continue
      }
      lappend candidates [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
    }
    set outline ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance new_x new_y
      set outline [on_macro $outlines $new_x $new_y $width $height]
      if {$outline eq ""} {
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
  }
}
puts "moved $moved cells off the macros"
