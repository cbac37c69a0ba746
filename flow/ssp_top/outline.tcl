# Top outline

# Size the core around the channel abstract, on the site grid
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel [[ord::get_db] findMaster ssp_channel]
set channel_width [expr {double([$channel getWidth]) / $dbu}]
set channel_height [expr {double([$channel getHeight]) / $dbu}]

set core_width [expr {4 * $channel_width + 2 * $::env(TOP_PLAIN_CHANNEL) + $::env(TOP_SPINE)}]
set core_height [expr {$channel_height + $::env(TOP_STRIP)}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {ceil($core_height / 3.78) * 3.78}]

set margin $::env(TOP_MARGIN)
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin 7.56 [expr {$margin + $core_width}] [expr {7.56 + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin + $core_width}] [expr {2 * 7.56 + $core_height}]]
puts "channel $channel_width x $channel_height um, core $::env(CORE_AREA), die $::env(DIE_AREA)"
