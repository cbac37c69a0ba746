# Antenna diodes at the channels

# The channel's abstract carries no antenna areas, so the router sees neither
# the gates behind its inputs nor the top's gates that its outputs drive as at
# risk. Put a diode beside each channel input pin and beside each top gate
# that a channel output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ssp_channel"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [$sink getInst] ne $inst} {
          lappend targets $sink
        }
      }
    }
    foreach target $targets {
      set cell [odb::dbInst_create $block $diode "channel_antenna_[incr diode_count]"]
      [$cell findITerm A] connect $net
      lassign [lrange [$target getAvgXY] end-1 end] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
}
puts "placed $diode_count antenna diodes at the channels"

# Legalize the diodes and tie them to the supply
global_connect
detailed_placement
