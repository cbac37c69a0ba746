# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Place an instance by the lower left corner of its turned outline
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "placed %s at %.2f %.2f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}

# Channels in a row along the north edge
# The two west channels are mirrored, so the floorplan is symmetric about the
# host spine and every channel's macros face the spine or an outer edge alike.
set channel_width [[[$block findInst u_channel0] getMaster] getWidth]
set channel_height [[[$block findInst u_channel0] getMaster] getHeight]
set plain [expr {round($::env(TOP_PLAIN_CHANNEL) * $dbu)}]
set spine [expr {round($::env(TOP_SPINE) * $dbu)}]
set rows_below [expr {([$core yMax] - $channel_height - [$core yMin]) / $row_height}]
set channel_y [expr {[$core yMin] + $rows_below * $row_height}]
set x [$core xMin]
foreach name {u_channel0 u_channel1 u_channel2 u_channel3} orient {MY MY R0 R0} gap [list $plain $spine $plain 0] {
  place_at [$block findInst $name] $x $channel_y $orient
  set x [expr {$x + $channel_width + $gap}]
}
set spine_x [expr {[$core xMin] + 2 * $channel_width + $plain}]

# Ping-pong buffers along the south edge about the centre, pins facing north
# The profile pins leave between them. The gap of 1,200 um leaves the strip
# under the spine free of macros, where the spine's nets, the descriptor and
# weight distribution and the profile sum all meet.
set buffers [lsort [lmap inst [$block getInsts] {expr {[string match *pingpong* [$inst getName]] && [[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set buffer_width [[[$block findInst [lindex $buffers 0]] getMaster] getWidth]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set pin_gap [expr {round(1200 * $dbu)}]
set west_x [expr {$centre - $pin_gap / 2 - $buffer_width}]
set east_x [expr {$centre + $pin_gap / 2}]
place_at [$block findInst [lindex $buffers 0]] [expr {($west_x / $site_width) * $site_width}] [$core yMin] MX
place_at [$block findInst [lindex $buffers 1]] [expr {($east_x / $site_width) * $site_width}] [$core yMin] MX

# Weight table upright in the spine against u_channel2, pins facing west
# It stands below the 200 um that hold the host pins' registers, so that the
# pins above it keep their way down.
set table [lindex [lmap inst [$block getInsts] {expr {[string match *weight_table* [$inst getName]] && [[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set table_width [[$table getMaster] getHeight]
set table_height [[$table getMaster] getWidth]
set halo [expr {5 * $dbu}]
set pin_rows [expr {round(200 * $dbu)}]
set table_x [expr {$spine_x + $spine - $halo - $table_width}]
set table_y [expr {$channel_y + $channel_height - $pin_rows - $table_height}]
place_at $table [expr {($table_x / $site_width) * $site_width}] [expr {($table_y / $row_height) * $row_height}] R270

# Keep the spine free of logic below the pin registers
# Every net in the spine leaves it southward between two channels, so cells
# there crowd that way out. A column of 60 um beside the weight table's pins
# stays open for its registers. The blockages are soft, so that the buffers
# of long wires through the spine can still be legalized where repair puts
# them.
set spine_top [expr {$channel_y + $channel_height - $pin_rows}]
set column_x [expr {$table_x - $halo - round(60 * $dbu)}]
set spine_east [expr {$spine_x + $spine}]
foreach box [list \
  [list $spine_x $channel_y $column_x $spine_top] \
  [list $column_x $channel_y $table_x [expr {$table_y - $halo}]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  puts [format "soft blockage %.2f %.2f %.2f %.2f" {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# Keep every cell off the table's far side
# The table blocks Metal1 to Metal4, so a repeater below it or in the gap
# beside u_channel2 reaches the table's pins only through that gap and over
# the table on Metal5. Placed there by repair, such repeaters overflowed
# global routing over the table (run r09).
set table_box [$table getBBox]
foreach box [list \
  [list $table_x $channel_y $spine_east [$table_box yMin]] \
  [list [$table_box xMax] [$table_box yMin] $spine_east $spine_top]] {
  odb::dbBlockage_create $block {*}$box
  puts [format "hard blockage %.2f %.2f %.2f %.2f" {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# Keep cells 5 um off every macro and channel edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
