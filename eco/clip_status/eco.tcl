# Profile clip status ECO

source [file join [file dirname [info script]] .. .. flow lib eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

# Time the ECO's result against release 1.0
# Slew is judged by the Liberty limits, as sign-off judges it. The flow's
# 1 ns bound, which serves repair on estimates, leaves 251 pins of release
# 1.0 over it.
if {$::env(ECO_STEP) eq "timing"} {
  load_design 6_final.odb 6_final.sdc
  set_max_transition 100 [current_design]
  set_propagated_clock [all_clocks]
  eco_read_spef $::env(RESULTS_DIR)/6_final.spef
  set failures [eco_compare_timing $::env(RESULTS_DIR)/eco_timing_before.txt]
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  exit
}

# Load release 1.0's final top with its extracted wiring
load_design ../eco/6_final.odb ../eco/6_final.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_max_transition 100 [current_design]
set_propagated_clock [all_clocks]
eco_read_spef $::env(RESULTS_DIR)/../eco/6_final.spef
set stream [open $::env(RESULTS_DIR)/eco_timing_before.txt w]
puts $stream [eco_timing_summary "release 1.0"]
close $stream


# Hold release 1.0's cells and nets while the resizer runs
# Only the ECO's cells and nets, its diodes among them, may be sized or
# buffered, and the tapped nets keep their drivers.
proc clip_hold {} {
  global snapshot held
  lassign $snapshot old_insts old_nets
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch true
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $old_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch true
      lappend held $net
    }
  }
}

proc clip_release {} {
  global held
  foreach object $held {
    $object setDoNotTouch false
  }
  set held {}
}

proc clip_fail {message} {
  puts "FAIL $message"
  exit 1
}

# Database name of a netlist name
# The netlist escapes a name with brackets, which the database keeps with
# escaped brackets.
proc clip_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  clip_fail "the database has no [string tolower $kind] $name"
}

# Register of a netlist name, without the suffix that synthesis appends
proc clip_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    clip_fail "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc clip_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Read the taps
set taps [dict create]
set stream [open $::env(ECO_TAPS)]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] role name polarity
  dict set taps $role [list [clip_find Net $name] $polarity]
  puts [format "tap %-20s %s (%s)" $role $name [expr {$polarity ? "true" : "inverted"}]]
}
close $stream

proc clip_tap {role} {
  global taps
  if {![dict exists $taps $role]} {
    clip_fail "no tap $role"
  }
  return [lindex [dict get $taps $role] 0]
}

proc clip_polarity {role} {
  global taps
  return [lindex [dict get $taps $role] 1]
}

# A register tap's value, through an inverter where the register holds its
# complement
proc clip_value {role group} {
  if {[clip_polarity $role]} {
    return [clip_tap $role]
  }
  set net [clip_net clip_${role}]
  clip_cell $group sg13g2_inv_1 clip_$role [list A [clip_tap $role] Y $net]
  return $net
}

# Anchors of the new cells
# The clip detection sits at the drivers of the saturation selects, and the
# read path at the read data registers.
set read_data {}
foreach bit {0 1 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  set flop [clip_register "u_axil_regs.s_axil_rdata\[$bit\]"]
  dict set read_data $bit $flop
}
set select_drivers {}
foreach role [dict keys $taps lane*] {
  lappend select_drivers [[[clip_tap $role] getFirstOutput] getInst]
}
set anchors [dict create register [clip_centre [dict values $read_data]] sum [clip_centre $select_drivers]]
dict for {group point} $anchors {
  puts [format "%s side anchor at (%.1f, %.1f) um" $group {*}[lmap value $point {eco_microns $value}]]
}
# Trees of the core clock and the core reset
# Each tree is traced up from a pin of the sum's valid register through
# buffers and delay cells to its root, and down from there to the nets that
# reach registers.
proc clip_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc clip_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clip_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clip_leaves {root pin_name} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[clip_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $pin_name} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clip_loads {net} {
  return [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]]
}

# Join each new register to the nearest leaf with room under the fanout
# limit of 8, whose driver must lie within 150 um of the register's anchor
proc clip_join {flops pin_name leaves label} {
  global anchors cell_group
  set joined [dict create]
  foreach flop $flops {
    lassign [dict get $anchors [dict get $cell_group $flop]] x y
    set ranked {}
    foreach leaf $leaves {
      set box [[[$leaf getFirstOutput] getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      lappend ranked [list $distance $leaf]
    }
    set chosen ""
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry distance leaf
      if {[clip_loads $leaf] < 8} {
        set chosen $leaf
        break
      }
    }
    if {$chosen eq ""} {
      clip_fail "no $label leaf has room for [$flop getName]"
    }
    if {[lindex $entry 0] > 150 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      clip_fail "the nearest $label leaf with room lies [eco_microns [lindex $entry 0]] um from [$flop getName]"
    }
    [$flop findITerm $pin_name] connect $chosen
    dict set joined [$chosen getName] [list $chosen [lindex $entry 0]]
  }
  dict for {name entry} $joined {
    lassign $entry leaf distance
    puts [format "%s leaf %s: %d loads, driver %.1f um from the anchor" $label $name [clip_loads $leaf] \
      [eco_microns $distance]]
  }
  return [lmap entry [dict values $joined] {lindex $entry 0}]
}

set reference [clip_register u_profile_sum.sum_valid]
set clock_root [clip_root [[$reference findITerm CLK] getNet]]
set reset_root [clip_root [[$reference findITerm RESET_B] getNet]]
foreach {label root} [list clock $clock_root reset $reset_root] {
  set driver [$root getFirstOutput]
  puts "core $label root [$root getName], driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]\
    ([[[$driver getInst] getMaster] getName])"
}
if {![string match u_core_clock_mux* [[[$clock_root getFirstOutput] getInst] getName]]} {
  clip_fail "the clock tree of the sum's registers does not start at the core clock's multiplexer"
}

# Anchor of the new registers
# The register side has few free loads on the core clock's and the core
# reset's leaves, so the registers go where both trees have the most room
# within 150 um, among the core clock's leaf drivers within 600 um of the
# saturation selects.
proc clip_room {leaves x y reach} {
  set room 0
  foreach leaf $leaves {
    set box [[[$leaf getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} {
      incr room [expr {max(0, 8 - [clip_loads $leaf])}]
    }
  }
  return $room
}

set clock_tree [clip_leaves $clock_root CLK]
set reset_tree [clip_leaves $reset_root RESET_B]
lassign [dict get $anchors sum] sum_x sum_y
set best {}
foreach leaf $clock_tree {
  set box [[[$leaf getFirstOutput] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($x - $sum_x) + abs($y - $sum_y)}]
  if {$distance > 600 * $units} {
    continue
  }
  set room [expr {min([clip_room $clock_tree $x $y [expr {150 * $units}]], \
    [clip_room $reset_tree $x $y [expr {150 * $units}]])}]
  if {$best eq "" || $room > [lindex $best 0] || ($room == [lindex $best 0] && $distance < [lindex $best 1])} {
    set best [list $room $distance $x $y]
  }
}
if {$best eq "" || [lindex $best 0] < 20} {
  clip_fail "no place within 600 um of the saturation selects has free loads on both trees for the 20 registers"
}
dict set anchors core [lrange $best 2 3]
puts [format "core side anchor at (%.1f, %.1f) um, with %d free loads on each tree within 150 um" \
  [eco_microns [lindex $best 2]] [eco_microns [lindex $best 3]] [lindex $best 0]]

# Snapshot, then open global routing to the edits
set snapshot [eco_snapshot]
global_route -start_incremental

# New cells and nets
set new_cells [dict create register {} sum {} core {}]
set cell_group [dict create]
set new_nets {}

proc clip_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

# A gate takes its net's name in the new unit's hierarchy, since an instance
# and a net of one name make the extracted wiring ambiguous
proc clip_cell {group master name pins} {
  global block new_cells anchors cell_group
  if {[string match clip_* $name]} {
    set name u_clip_status.[string range $name 5 end]
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    clip_fail "cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      clip_fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  $cell setLocation {*}[dict get $anchors $group]
  $cell setPlacementStatus PLACED
  dict lappend new_cells $group $cell
  dict set cell_group $cell $group
  return $cell
}

# Register name as the database keeps it
proc clip_flop_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Saturation of the summed beat
# Each lane's unclipped term is the AND of its two saturation selects, or a
# single net. The beat is clipped when any lane is.
set unclipped {}
set clipped {}
foreach role [lsort [dict keys $taps lane*]] {
  if {[clip_polarity $role]} {
    lappend unclipped [clip_tap $role]
  } else {
    lappend clipped [clip_tap $role]
  }
}
set groups {}
for {set index 0} {$index < [llength $unclipped]} {incr index 4} {
  set inputs [lrange $unclipped $index [expr {$index + 3}]]
  set size [llength $inputs]
  set net [clip_net clip_lanes_$index]
  if {$size == 1} {
    clip_cell sum sg13g2_inv_1 clip_lanes_$index [list A [lindex $inputs 0] Y $net]
  } else {
    set pins {}
    foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] input $inputs {
      lappend pins $pin $input
    }
    clip_cell sum sg13g2_nand${size}_1 clip_lanes_$index [concat $pins Y $net]
  }
  lappend clipped $net
}
set sum_clipped [clip_net clip_sum_clipped]
set size [llength $clipped]
if {$size < 2 || $size > 4} {
  clip_fail "$size clipped terms do not fit one OR gate"
}
set pins {}
foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] input $clipped {
  lappend pins $pin $input
}
clip_cell sum sg13g2_or${size}_1 clip_sum_clipped [concat $pins X $sum_clipped]

# Profile tracking, on the core clock
set sum_valid [clip_value sum_valid core]
set sum_first [clip_value sum_first core]
set profile_clipped [clip_net u_clip_status.profile_clipped]
set profile_event [clip_net u_clip_status.profile_event]
set any_clipped [clip_net clip_any_clipped]
set still_open [clip_net clip_still_open]
set profile_next [clip_net clip_profile_next]
set event_next [clip_net clip_event_next]
clip_cell core sg13g2_or2_1 clip_any_clipped [list A $profile_clipped B $sum_clipped X $any_clipped]
clip_cell core sg13g2_nor2b_1 clip_still_open [list A $sum_first B_N $any_clipped Y $still_open]
clip_cell core sg13g2_mux2_1 clip_profile_next [list A0 $profile_clipped A1 $still_open S $sum_valid X $profile_next]
clip_cell core sg13g2_and3_1 clip_event_next [list A $sum_valid B $sum_first C $any_clipped X $event_next]
set core_flops {}
lappend core_flops [clip_cell core sg13g2_dfrbpq_1 [clip_flop_name {u_clip_status.profile_clipped$_DFFE_PN0P_}] \
  [list D $profile_next Q $profile_clipped]]
lappend core_flops [clip_cell core sg13g2_dfrbpq_1 [clip_flop_name {u_clip_status.profile_event$_DFF_PN0_}] \
  [list D $event_next Q $profile_event]]

# Address decode and the clear, on the register clock
set execute [clip_value execute register]
set upper [clip_tap address_upper_zero]
set address2 [clip_value address2 register]
set address3 [clip_value address3 register]
set read_clip [clip_net clip_read_clip]
if {[clip_polarity address_upper_zero]} {
  clip_cell register sg13g2_and4_1 clip_read_clip [list A $execute B $upper C $address3 D $address2 X $read_clip]
} else {
  set not_clip [clip_net clip_not_clip]
  clip_cell register sg13g2_nand3b_1 clip_not_clip [list A_N $upper B $address3 C $address2 Y $not_clip]
  clip_cell register sg13g2_nor2b_1 clip_read_clip [list A $not_clip B_N $execute Y $read_clip]
}
set read_id [clip_net clip_read_id]
if {[clip_polarity address_zero]} {
  clip_cell register sg13g2_and2_1 clip_read_id [list A $execute B [clip_tap address_zero] X $read_id]
} else {
  clip_cell register sg13g2_nor2b_1 clip_read_id [list A [clip_tap address_zero] B_N $execute Y $read_id]
}
set clear [clip_net clip_clear]
clip_cell register sg13g2_and4_1 clip_clear [list A $read_clip B [clip_value write register] \
  C [clip_value write_strobe0 register] D [clip_value write_data0 register] X $clear]

# Clear edge and flag, on the core clock
set clear_seen [clip_net u_clip_status.clear_seen]
set flag [clip_net u_clip_status.clipped]
set keep_flag [clip_net clip_keep_flag]
set flag_next [clip_net clip_flag_next]
clip_cell core sg13g2_nand2b_1 clip_keep_flag [list A_N $clear_seen B $clear Y $keep_flag]
clip_cell core sg13g2_a21o_1 clip_flag_next [list A1 $flag A2 $keep_flag B1 $profile_event X $flag_next]
lappend core_flops [clip_cell core sg13g2_dfrbpq_1 [clip_flop_name {u_clip_status.clear_seen$_DFF_PN0_}] \
  [list D $clear Q $clear_seen]]
lappend core_flops [clip_cell core sg13g2_dfrbpq_1 [clip_flop_name {u_clip_status.clipped$_DFF_PN0_}] \
  [list D $flag_next Q $flag]]

# Count of clipped profiles, a ripple incrementer
set carry $profile_event
set count {}
for {set bit 0} {$bit < 16} {incr bit} {
  set value [clip_net "u_clip_status.count\\\[$bit\\\]"]
  set next [clip_net clip_count_next_$bit]
  lappend count $value
  clip_cell core sg13g2_xor2_1 clip_count_sum_$bit [list A $value B $carry X $next]
  lappend core_flops [clip_cell core sg13g2_dfrbpq_1 [clip_flop_name "u_clip_status.count\[$bit\]\$_DFF_PN0_"] \
    [list D $next Q $value]]
  if {$bit < 15} {
    set carry_next [clip_net clip_count_carry_$bit]
    clip_cell core sg13g2_and2_1 clip_count_carry_$bit [list A $carry B $value X $carry_next]
    set carry $carry_next
  }
}

# Read data
# At the execute state with CLIP addressed, release 1.0's read data is zero,
# so the new fields are ORed into each register's data input. ID's version
# moves from 1 to 2 in bits 1:0.
# Each gate starts at its register, so that its output net stays short
proc clip_insert {flop group master name pins old_pin} {
  set data [$flop findITerm D]
  set old [$data getNet]
  set net [clip_net ${name}_data]
  $data disconnect
  set cell [clip_cell $group $master $name [concat $pins [list $old_pin $old X $net]]]
  $cell setLocation {*}[$flop getLocation]
  $data connect $net
  return $old
}
for {set bit 16} {$bit < 32} {incr bit} {
  clip_insert [dict get $read_data $bit] register sg13g2_a21o_1 clip_read_$bit \
    [list A1 $read_clip A2 [lindex $count [expr {$bit - 16}]]] B1
}
clip_insert [dict get $read_data 1] register sg13g2_or2_1 clip_read_1 [list A $read_id] B
set version [clip_net clip_version_0]
set old [[[dict get $read_data 0] findITerm D] getNet]
set flop [dict get $read_data 0]
set cell [clip_cell register sg13g2_nor2b_1 clip_version_0 [list A $read_id B_N $old Y $version]]
$cell setLocation {*}[$flop getLocation]
set data [$flop findITerm D]
$data disconnect
set net [clip_net clip_read_0_data]
set cell [clip_cell register sg13g2_a21o_1 clip_read_0 [list A1 $read_clip A2 $flag B1 $version X $net]]
$cell setLocation {*}[$flop getLocation]
$data connect $net
# Relieve the tapped nets over the fanout limit of 8
# A tapped net that already had 8 loads (the write strobe's register) gets
# a buffer beside its driver, in the register window, which takes the new
# gates and one old load, the next register's scan input where there is one.
set split 0
foreach role [dict keys $taps] {
  set net [clip_tap $role]
  if {[clip_loads $net] <= 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set fresh {}
  set old {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[dict exists $cell_group [$iterm getInst]]} {
      lappend fresh $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set old [linsert $old 0 $iterm]
    } else {
      lappend old $iterm
    }
  }
  set moved $fresh
  if {[llength $old] + 1 > 8} {
    lappend moved [lindex $old 0]
  }
  set output [clip_net clip_split_$split]
  set buffer [clip_cell register sg13g2_buf_1 clip_split_$split [list A $net X $output]]
  $buffer setLocation {*}[$driver getLocation]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  puts "[$net getName]: [llength $moved] loads moved behind [$buffer getName]"
  incr split
}

set cell_count [expr {[llength [dict get $new_cells sum]] + [llength [dict get $new_cells core]] + [llength [dict get $new_cells register]]}]
puts "created $cell_count cells ([llength $core_flops] registers) and [llength $new_nets] nets"

set clock_leaves [clip_join $core_flops CLK $clock_tree clock]
set reset_leaves [clip_join $core_flops RESET_B $reset_tree reset]

# Free a window of filled rows around each anchor
# The window grows in 5 um steps until its fill cells cover three times the
# new cells' area, which leaves room for the hold repair of the paths
# between the clocks. Only fill cells wholly inside it are removed.
set fill_masters $::env(FILL_CELLS)
proc clip_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# The register window also covers the read data registers, so that an
# antenna diode at one of their data pins finds a free site.
set reaches [dict create]
set box [[lindex [dict values $read_data] 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] reach_x0 reach_y0 reach_x1 reach_y1
foreach flop [dict values $read_data] {
  set box [$flop getBBox]
  set reach_x0 [expr {min($reach_x0, [$box xMin] - 5 * $units)}]
  set reach_y0 [expr {min($reach_y0, [$box yMin] - 5 * $units)}]
  set reach_x1 [expr {max($reach_x1, [$box xMax] + 5 * $units)}]
  set reach_y1 [expr {max($reach_y1, [$box yMax] + 5 * $units)}]
}
dict set reaches register [list $reach_x0 $reach_y0 $reach_x1 $reach_y1]

set windows [dict create]
set removed 0
dict for {group cells} $new_cells {
  lassign [dict get $anchors $group] x y
  set needed [expr {3 * [clip_area $cells]}]
  for {set half [expr {5 * $units}]} {$half < 100 * $units} {incr half [expr {5 * $units}]} {
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    if {[dict exists $reaches $group]} {
      lassign [dict get $reaches $group] reach_x0 reach_y0 reach_x1 reach_y1
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, $reach_x0)}] [expr {min($y0, $reach_y0)}] \
        [expr {max($x1, $reach_x1)}] [expr {max($y1, $reach_y1)}]]
    }
    lassign $window x0 y0 x1 y1
    set fills {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $fill_masters} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        lappend fills $inst
      }
    }
    if {[clip_area $fills] >= $needed} {
      break
    }
  }
  if {[clip_area $fills] < $needed} {
    clip_fail "no window within 100 um of the $group anchor frees enough sites"
  }
  dict set windows $group $window
  puts [format "%s window (%.1f %.1f) to (%.1f %.1f) um: %d fill cells removed, %.1f um2 for %.1f um2 of cells" \
    $group {*}[lmap value [dict get $windows $group] {eco_microns $value}] [llength $fills] \
    [expr {[clip_area $fills] / $units / $units}] [expr {[clip_area $cells] / $units / $units}]]
  foreach inst $fills {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
  }
  incr removed [llength $fills]
}

# Legalize the new cells into their windows, with every other cell locked
eco_legalize $snapshot
dict for {group cells} $new_cells {
  lassign [dict get $windows $group] x0 y0 x1 y1
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      clip_fail "[$cell getName] was legalized outside its window"
    }
  }
}

# Repair slew, capacitance and fanout of the new nets on estimates
# The read enable of the new field alone has 18 loads.
est::set_parasitics_src placement
clip_hold
if {[catch {repair_design -verbose} message]} {
  puts "repair stopped: $message"
}
clip_release
eco_legalize $snapshot
dict for {group cells} $new_cells {
  lassign [dict get $windows $group] x0 y0 x1 y1
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      clip_fail "[$cell getName] was legalized outside its window"
    }
  }
}

# Strap the hot spot that release 1.0's ECO left
# Release 1.0's ECO adds a strap beside a hot spot only between two straps
# of its rail. The spot at the strip's west end lies west of the first VDD
# strap, with a VSS strap between, so its strap goes into the gap east of
# that VSS strap, as near the spot as the clearance allows, with the same bar
# and via stacks.
proc clip_edge_strap {net tile_box peak_x peak_y template strap_layer clearance margin} {
  set first ""
  set supply [eco_supply_shapes $tile_box]
  if {[dict exists $supply $strap_layer]} {
    foreach shape [dict get $supply $strap_layer] {
      lassign $shape x0 y0 x1 y1 owner
      if {$x0 > $peak_x && $y0 <= [lindex $tile_box 1] && $y1 >= [lindex $tile_box 3] &&
          ($first eq "" || $x0 < [lindex $first 0])} {
        set first $shape
      }
    }
  }
  if {$first eq "" || [lindex $first 4] eq [$net getName]} {
    return {}
  }
  set x [expr {[lindex $first 2] + $clearance + [lindex $template 0] / 2}]
  return [eco_add_strap $net $tile_box $x $peak_y $template $strap_layer $clearance $margin]
}

set rail_layer [[[ord::get_db_tech] findRoutingLayer 1] getName]
set core [$block getCoreArea]
set strap_shapes {}
set spot_records {}
set stream [open $::env(RESULTS_DIR)/../eco/eco_hot_spots.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] level net column row tile x_um y_um cause change before
  if {![string match none* $change]} {
    continue
  }
  set net_object [$block findNet $net]
  set tile_box [list [expr {max($column * $tile, [$core xMin])}] [expr {max($row * $tile, [$core yMin])}] \
    [expr {min(($column + 1) * $tile, [$core xMax])}] [expr {min(($row + 1) * $tile, [$core yMax])}]]
  set template [eco_stack_template $net_object $rail_layer TopMetal1]
  set strap [clip_edge_strap $net_object $tile_box [expr {round($x_um * $units)}] [expr {round($y_um * $units)}] \
    $template TopMetal1 [expr {5 * $units}] [expr {$units / 2}]]
  if {$strap eq ""} {
    clip_fail "no strap fits east of the hot spot at ($x_um, $y_um) um"
  }
  lassign $strap count strap_x shapes
  lappend strap_shapes {*}$shapes
  set change [format "TopMetal1 strap at x = %.2f with %d stacks" $strap_x $count]
  puts "hot spot of $net at ($x_um, $y_um) um: $change"
  lappend spot_records [list $level $net $column $row $tile $x_um $y_um $cause $change $before]
}
close $stream
eco_write_spots $::env(RESULTS_DIR)/eco_hot_spots.tsv $spot_records
puts "unrouted [eco_unroute [eco_nets_on $strap_shapes [expr {$units / 2}]]] nets under the new supply shapes"

# Route the changed nets
puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/clip_route_drc.rpt -verbose 1]
eco_detailed_route $::env(LOG_DIR)/clip_route.log {*}$route_args

# Repair antennas
# Every gate of a new net lies in a window, where a diode finds a free site.
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/clip_antenna_$round.rpt]} {incr round} {
  repair_antennas
  eco_detailed_route $::env(LOG_DIR)/clip_route_antenna_$round.log {*}$route_args
}

# Repair the new logic on the extracted wiring
# Release 1.0's cells and nets are held, so a repair can only size or
# buffer the new ones.
for {set round 1} {$round <= 3} {incr round} {
  eco_read_extracted $::env(RESULTS_DIR)
  lassign [eco_timing_summary "round $round on the extracted wiring"] setup - hold - slew capacitance fanout
  if {$slew + $capacitance + $fanout == 0 && $setup >= 0 && $hold >= 0} {
    break
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {$round == 3} {
    puts "the extracted wiring still misses after two repairs"
    break
  }
  set repair_snapshot [eco_snapshot]
  global_route -start_incremental
  est::set_parasitics_src placement
  clip_hold
  if {[catch {repair_design -slew_margin 50 -cap_margin 50 -verbose} message]} {
    puts "repair stopped: $message"
  }
  # A repair that reaches a held pin stops with an error, and the round goes
  # on with what it has done
  if {$setup < 0 && [catch {repair_timing -setup -setup_margin 0.2 -skip_gate_cloning -skip_buffer_removal \
      -verbose} message]} {
    puts "setup repair stopped: $message"
  }
  if {$hold < 0 && [catch {repair_timing -hold -hold_margin 0.05 -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  clip_release
  eco_legalize $repair_snapshot
  puts "unrouted [eco_unroute [eco_changed_nets $repair_snapshot]] nets with changed pins"
  global_route -end_incremental
  eco_detailed_route $::env(LOG_DIR)/clip_route_repair_$round.log {*}$route_args
  for {set antenna_round 1} {$antenna_round <= 3 && \
    [check_antennas -report_file $::env(REPORTS_DIR)/clip_antenna_${round}_$antenna_round.rpt]} {incr antenna_round} {
    repair_antennas
    eco_detailed_route $::env(LOG_DIR)/clip_route_repair_${round}_antenna_$antenna_round.log {*}$route_args
  }
}

# Report the load and slew of the leaves that the new registers joined
foreach net [concat $clock_leaves $reset_leaves] {
  set driver [$net getFirstOutput]
  puts "leaf [$net getName]: [clip_loads $net] loads"
  report_net -digits 3 [$net getName]
  report_slews [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}
foreach flop $core_flops {
  report_slews [get_pins "[$flop getName]/CLK"]
}

# Fill and connect the supplies
filler_placement $fill_masters
global_connect

# Check routing, antennas and placement
set failures {}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  lappend failures "$violations routing violations"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets"
}
set antennas [check_antennas]
if {$antennas > 0} {
  lappend failures "$antennas nets break the antenna rule"
}

# Record the patch
set stream [open $::env(REPORTS_DIR)/clip_eco.rpt w]
puts $stream "new cells: $cell_count, of which [llength $core_flops] registers"
puts $stream "fill cells removed: $removed"
dict for {group box} $windows {
  puts $stream [format "%s window: (%.1f %.1f) to (%.1f %.1f) um" $group {*}[lmap value $box {eco_microns $value}]]
}
foreach net $clock_leaves {
  puts $stream "clock leaf: [$net getName], [clip_loads $net] loads"
}
foreach net $reset_leaves {
  puts $stream "reset leaf: [$net getName], [clip_loads $net] loads"
}
dict for {role entry} $taps {
  puts $stream "tap $role: [[lindex $entry 0] getName]"
}
close $stream

# Write the ECO's database
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clip status ECO written to $::env(RESULTS_DIR)/6_1_fill.odb"
