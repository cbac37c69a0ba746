# Supply taps

# Put the chip's five VDD and five VSS taps on the mid-height TopMetal2 pair,
# at x = W(2i+1)/10 for i = 0 to 4
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set tap [expr {10 * $dbu}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }

  # Find the strap of this net that covers mid-height
  set strap ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer && abs(([$wire yMin] + [$wire yMax]) / 2 - $middle) < 20 * $dbu} {
        set strap $wire
      }
    }
  }
  if {$strap eq ""} {
    utl::error FLW 902 "no $net_name strap on TopMetal2 at mid-height"
  }

  for {set index 0} {$index < 5} {incr index} {
    set x [expr {[$die dx] * (2 * $index + 1) / 10}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $tap / 2}] [$strap yMin] [expr {$x + $tap / 2}] [$strap yMax]
    $bpin setPlacementStatus FIRM
    puts [format "tap %s at %.1f %.1f" $net_name [expr {double($x) / $dbu}] [expr {([$strap yMin] + [$strap yMax]) / 2.0 / $dbu}]]
  }
}
