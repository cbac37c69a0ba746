# Channel macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the banks by master, in instance name order
proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

set center_banks [macros_of $block RM_IHPSG13_1P_512x64*]
set bin_banks [macros_of $block RM_IHPSG13_2P_256x32*]
if {[llength $center_banks] != 2 || [llength $bin_banks] != 2} {
  utl::error FLW 900 "expected two center banks and two bin banks"
}

# Stack the column down the west edge
# Each bank faces its pins south into a channel of 13 rows (49 um) that holds
# its input and output registers. Bottoms sit on row boundaries, so rows are
# cut cleanly at every macro edge.
set channel_rows 13
set top [$core yMax]
foreach inst [concat $center_banks $bin_banks] {
  set height [[$inst getMaster] getHeight]
  set rows_below [expr {($top - $height - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $rows_below * $row_height}]
  $inst setOrient R0
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at [expr {double([$core xMin]) / $dbu}] [expr {double($y) / $dbu}] R0"
  set top [expr {$y - $channel_rows * $row_height}]
}

# Keep cells 5 um off every macro edge
set halo [expr {5 * $dbu}]
foreach inst [concat $center_banks $bin_banks] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
