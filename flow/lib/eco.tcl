# ECO procedures

# Extraction session
set ::eco_extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

# Whether incremental global routing keeps the wiring of unchanged clock nets
set ::eco_keep_clock_wiring 0

proc eco_fail {message} {
  puts "FAIL $message"
  exit 1
}

proc eco_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instance power from a sign-off power run, in watts by instance name
proc eco_read_power {path} {
  if {![file readable $path]} {
    eco_fail "no power result at $path: run the sign-off power check on the routed database first"
  }
  set stream [open $path]
  set header [split [gets $stream] \t]
  if {[lindex $header 0] ne "instance" || [lindex $header 5] ne "total_w"} {
    close $stream
    eco_fail "$path is not a table of instance power"
  }
  set watts [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  if {[dict size $watts] == 0} {
    eco_fail "$path lists no instances"
  }
  puts "read the power of [dict size $watts] instances from $path"
  return $watts
}

# Give every instance its power times a factor
# A hardened block takes the power of its own run, which its row in the
# level's table leaves at zero. Instances that the table does not list get
# none, and most of the listed power must land on this database.
proc eco_set_power {watts factor {block_power {}}} {
  set block [ord::get_db_block]
  set listed 0.0
  dict for {name power} $watts {
    set listed [expr {$listed + $power}]
  }
  set matched 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set power 0.0
    if {[dict exists $watts $name]} {
      set power [dict get $watts $name]
      set matched [expr {$matched + $power}]
    }
    if {[dict exists $block_power $master]} {
      set power [dict get $block_power $master]
    }
    set total [expr {$total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$factor * $power}]
  }
  if {$listed <= 0 || $matched < 0.95 * $listed} {
    eco_fail [format "only %.1f%% of the listed power lands on instances of this database" \
      [expr {$listed > 0 ? 100 * $matched / $listed : 0}]]
  }
  puts [format "set %.2f mW of instance power, times %.2f" [expr {1e3 * $total}] $factor]
}

# Total of a power table, in watts
proc eco_power_total {watts} {
  set total 0.0
  dict for {name power} $watts {
    set total [expr {$total + $power}]
  }
  return $total
}

# Put the kit's resistances back on the layers
# The flow's set_layer_rc overwrites the layer resistances in the database,
# and the grid analysis reads them from there, so the technology LEF's own
# values are read again.
proc eco_kit_resistance {} {
  set tech [ord::get_db_tech]
  set stream [open $::env(TECH_LEF)]
  set layer ""
  set count 0
  while {[gets $stream line] >= 0} {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    eco_fail "found no layer resistance in $::env(TECH_LEF)"
  }
}

# Supply nets and their voltages, from the platform
proc eco_rails {} {
  return [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)]
}

# Solve each rail's static drop and write its pin voltages
proc eco_analyze_grid {stem} {
  foreach {net volts} [eco_rails] {
    set_pdnsim_net_voltage -net $net -voltage $volts
  }
  foreach {net volts} [eco_rails] {
    analyze_power_grid -net $net -voltage_file $stem.$net.csv
    if {![file readable $stem.$net.csv]} {
      eco_fail "the analysis of $net wrote no $stem.$net.csv"
    }
  }
}

# Pitch of a net's straps on a layer, the most common gap between them
proc eco_strap_pitch {net_name layer_name} {
  set block [ord::get_db_block]
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX]} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set counts [dict create]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    dict incr counts [expr {$b - $a}]
  }
  if {[dict size $counts] == 0} {
    eco_fail "$net_name has no upright straps on $layer_name"
  }
  set pitch 0
  set best 0
  dict for {gap count} $counts {
    if {$count > $best} {
      set pitch $gap
      set best $count
    }
  }
  return $pitch
}

# Worst drop in each square tile, from the cell pins on the rails
# Returns a dictionary from "column row" to {mV x y instance}, in database units.
proc eco_tile_drops {path volts tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rail_layer [[[ord::get_db_tech] findRoutingLayer 1] getName]
  if {![file readable $path]} {
    eco_fail "no pin voltages at $path"
  }
  set stream [open $path]
  gets $stream
  set tiles [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$layer ne $rail_layer} {
      continue
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set drop [expr {abs($voltage - $volts) * 1e3}]
    set key "[expr {$x / $tile}] [expr {$y / $tile}]"
    if {![dict exists $tiles $key] || $drop > [lindex [dict get $tiles $key] 0]} {
      dict set tiles $key [list $drop $x $y $inst]
    }
  }
  close $stream
  if {[dict size $tiles] == 0} {
    eco_fail "$path holds no pin on $rail_layer"
  }
  return $tiles
}

# Hot spots of one rail
# A tile is a hot spot when its worst drop reaches the threshold, no tile
# within two of it is higher (the first one wins a tie), and it stands at
# least the prominence above the median of those tiles.
proc eco_hot_spots {tiles threshold prominence} {
  set spots {}
  dict for {key entry} $tiles {
    set drop [lindex $entry 0]
    if {$drop < $threshold} {
      continue
    }
    lassign $key column row
    set around {}
    set peak 1
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        set other "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $tiles $other]} {
          continue
        }
        set value [lindex [dict get $tiles $other] 0]
        lappend around $value
        if {$value > $drop || ($value == $drop && ($dx < 0 || ($dx == 0 && $dy < 0)))} {
          set peak 0
        }
      }
    }
    set around [lsort -real $around]
    set median [lindex $around [expr {[llength $around] / 2}]]
    if {$peak && $drop - $median >= $prominence} {
      lappend spots [list $key {*}$entry]
    }
  }
  return [lsort -real -decreasing -index 1 $spots]
}

# Shapes of a net on a layer, as {x0 y0 x1 y1 type}
proc eco_net_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

proc eco_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Via stack between a rail and a strap of a net
# Every via and pad of the net inside one crossing of a rail and a strap
# that already has one, with offsets from the crossing's centre.
proc eco_stack_template {net rail_layer strap_layer} {
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set rails [eco_net_shapes $net $rail_layer]
  set straps [eco_net_shapes $net $strap_layer]
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 - $sy0 < $sx1 - $sx0} {
      continue
    }
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1 type
      if {$type ne "FOLLOWPIN" || $rx0 > $sx0 || $rx1 < $sx1 || $ry0 < $sy0 || $ry1 > $sy1} {
        continue
      }
      set crossing [list $sx0 [expr {$ry0 - $reach}] $sx1 [expr {$ry1 + $reach}]]
      set centre_x [expr {($sx0 + $sx1) / 2}]
      set centre_y [expr {($ry0 + $ry1) / 2}]
      set parts {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[lindex $bounds 0] < [lindex $crossing 0] || [lindex $bounds 2] > [lindex $crossing 2] ||
              [lindex $bounds 1] < [lindex $crossing 1] || [lindex $bounds 3] > [lindex $crossing 3]} {
            continue
          }
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            lappend parts [list via $via [expr {$x - $centre_x}] [expr {$y - $centre_y}] \
              [expr {[lindex $bounds 0] - $centre_x}] [expr {[lindex $bounds 1] - $centre_y}] \
              [expr {[lindex $bounds 2] - $centre_x}] [expr {[lindex $bounds 3] - $centre_y}]]
          } else {
            lappend parts [list rect [$box getTechLayer] 0 0 \
              [expr {[lindex $bounds 0] - $centre_x}] [expr {[lindex $bounds 1] - $centre_y}] \
              [expr {[lindex $bounds 2] - $centre_x}] [expr {[lindex $bounds 3] - $centre_y}]]
          }
        }
      }
      if {[llength $parts] >= 2} {
        return [list [expr {$sx1 - $sx0}] $parts]
      }
    }
  }
  eco_fail "[$net getName] has no via stack from $rail_layer to $strap_layer to copy"
}

# Place a copy of a via stack, and return its shapes as {layer x0 y0 x1 y1}
proc eco_place_stack {swire template x y} {
  set placed {}
  foreach part [lindex $template 1] {
    lassign $part kind object dx dy x0 y0 x1 y1
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
      set layers [list [$object getBottomLayer] [$object getTopLayer]]
      foreach layer [concat $layers [eco_cut_layer $layers]] {
        lappend placed [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    } else {
      odb::dbSBox_create $swire $object [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] STRIPE
      lappend placed [list [$object getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $placed
}

# Cut layer between two routing layers
proc eco_cut_layer {layers} {
  lassign $layers bottom top
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getUpperLayer] eq $top && [$layer getLowerLayer] eq $bottom} {
      return [list $layer]
    }
  }
  return {}
}

# Crossings of a net's rails with its upright straps inside an area
# Each crossing is {x y has_stack}, with has_stack set when a via of the net
# already stands on it.
proc eco_crossings {net rail_layer strap_layer area} {
  lassign $area ax0 ay0 ax1 ay1
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set crossings {}
  foreach strap [eco_net_shapes $net $strap_layer] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 - $sy0 < $sx1 - $sx0 || $sx1 <= $ax0 || $sx0 >= $ax1} {
      continue
    }
    foreach rail [eco_net_shapes $net $rail_layer] {
      lassign $rail rx0 ry0 rx1 ry1 type
      if {$type ne "FOLLOWPIN" || $ry1 <= $ay0 || $ry0 >= $ay1 || $ry0 < $sy0 || $ry1 > $sy1 ||
          $rx0 > $sx0 || $rx1 < $sx1} {
        continue
      }
      set stacked 0
      foreach via $vias {
        if {[eco_overlap $via [list $sx0 $ry0 $sx1 $ry1]]} {
          set stacked 1
          break
        }
      }
      lappend crossings [list [expr {($sx0 + $sx1) / 2}] [expr {($ry0 + $ry1) / 2}] $stacked]
    }
  }
  return $crossings
}

# Rail of a net under a point, as {x0 y0 x1 y1}
proc eco_rail_at {net rail_layer x y} {
  set best {}
  foreach rail [eco_net_shapes $net $rail_layer] {
    lassign $rail x0 y0 x1 y1 type
    if {$type ne "FOLLOWPIN" || $x < $x0 || $x > $x1} {
      continue
    }
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best [list $x0 $y0 $x1 $y1]
      set nearest $distance
    }
  }
  return $best
}

# Signal nets whose wires touch any of the shapes, as {layer x0 y0 x1 y1},
# with a margin around each shape
proc eco_nets_on {shapes margin} {
  set block [ord::get_db_block]
  set by_layer [dict create]
  set bounds {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    dict lappend by_layer $layer $box
    if {$bounds eq ""} {
      set bounds $box
    } else {
      set bounds [list [expr {min([lindex $bounds 0], [lindex $box 0])}] [expr {min([lindex $bounds 1], [lindex $box 1])}] \
        [expr {max([lindex $bounds 2], [lindex $box 2])}] [expr {max([lindex $bounds 3], [lindex $box 3])}]]
    }
  }
  set found {}
  if {$bounds eq ""} {
    return $found
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin [$net getWire]
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![eco_overlap $box $bounds]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
          set layers [concat $layers [eco_cut_layer $layers]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
          foreach target [expr {[dict exists $by_layer [$layer getName]] ? [dict get $by_layer [$layer getName]] : {}}] {
            if {[eco_overlap $box $target]} {
              set hit 1
              break
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Placement and connectivity of every instance and net, to find what an
# edit changed
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return [list $insts $nets]
}

# Nets whose pins an edit moved, resized or reconnected since a snapshot
proc eco_changed_nets {snapshot} {
  lassign $snapshot insts nets
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set now [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $now} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# Remove cells that an edit left without any signal connection
# A rebuffering move that stops part way can leave a buffer with no net on
# either pin (wire8982 on the top, runs r24 and r25, a buffer of the routed
# database). Any cell whose signal pins are all open is removed. A new cell
# that drives a net with an input left open is an error.
proc eco_remove_unconnected {snapshot} {
  lassign $snapshot insts
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set signals 0
    set driving 0
    set open 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
        continue
      }
      incr signals
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr open
      } elseif {[$iterm isOutputSignal]} {
        incr driving
      }
    }
    if {$signals > 0 && $open == $signals} {
      odb::dbInst_destroy $inst
      incr removed
    } elseif {$driving > 0 && $open > 0 && ![dict exists $insts [$inst getName]]} {
      eco_fail "new cell [$inst getName] drives a net with $open inputs open"
    }
  }
  return $removed
}

# Copy the wiring of every clock net that the edits left unchanged
# Ending incremental global routing took the wires off the top's clock
# trunk centre net, whose pins no edit had touched, and the detailed
# router brought it back 1 mm longer by way of the south edge. The
# channels and the taps on the trunk's arms then clocked 0.45 ns later
# than the taps at the centre (run r29). Each copy is held on a net
# without pins until the wiring is put back.
proc eco_keep_clock_wires {snapshot} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net [eco_changed_nets $snapshot] {
    dict set changed [$net getName] 1
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    set holder [odb::dbNet_create $block eco_kept_[llength $kept]]
    [odb::dbWire_create $holder] append [$net getWire]
    lappend kept $net $holder
  }
  return $kept
}

# Put back the wiring that global routing took off a kept clock net
proc eco_restore_clock_wires {kept} {
  set restored 0
  foreach {net holder} $kept {
    if {[$net getWire] eq "NULL"} {
      [odb::dbWire_create $net] append [$holder getWire]
      incr restored
    }
    odb::dbNet_destroy $holder
  }
  return $restored
}

# End incremental global routing, keeping unchanged clock wiring if set
proc eco_end_global_route {snapshot} {
  set kept {}
  if {$::eco_keep_clock_wiring} {
    set kept [eco_keep_clock_wires $snapshot]
  }
  global_route -end_incremental
  if {$::eco_keep_clock_wiring} {
    puts "put back the wiring of [eco_restore_clock_wires $kept] of [expr {[llength $kept] / 2}] unchanged clock nets"
  }
}

# Remove the detailed wiring of nets, so that the router routes them again
proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Route, and route again after a pin without access
# On a routed database the router can stop with DRT-1231 on a pin of a net
# that the edit did not touch. That net's wires are removed as well and the
# router runs once more.
proc eco_detailed_route {log args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failed [catch {tee -file $log.$attempt [list detailed_route {*}$args]} message]
    if {!$failed} {
      return
    }
    set stream [open $log.$attempt]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have} $text] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm $pin_name] getNet]
      }
    }
    if {[llength $nets] == 0} {
      error "detailed routing failed: $message"
    }
    puts "unrouted [eco_unroute $nets] nets at pins without access, routing again"
  }
  error "detailed routing still finds pins without access"
}

# Nets with a pin over its slew or capacitance limit
# The timer rounds a capacitance miss under 1 fF to zero and does not list
# it as a violator, while sign-off does: the pingpong buffer's A_DOUT[10]
# read 64.47 fF here and failed sign-off at 64.31 fF against 64 fF (run r24).
# Capacitance is therefore taken from the full listing, and a pin within 3%
# of its limit counts as over it.
proc eco_limit_nets {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  with_output_to_variable report {report_check_types -max_capacitance -max_count 1000 -digits 5}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit - slack]
        && $slack < 0.03 * $limit} {
      lappend pins $pin
    }
  }
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Signal nets with a pin over its slew or capacitance limit
# The clock tree is left out, since the resizer would buffer it as data.
proc eco_signal_limit_nets {} {
  set nets {}
  foreach net [eco_limit_nets] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# Read the routed wiring as sign-off extracts it
# Sign-off extracts with the platform's rules and scales the capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one, so each corner reads a
# copy of the SPEF with its own unit. The extraction runs on a written copy of
# the database in a session of its own, because OpenRCX rewrites the wires
# that it extracts (an edit session that extracted in place wrote a database
# with 8,219 Metal2 minimum-area faults).
proc eco_read_extracted {folder} {
  orfs_write_db $folder/eco_extract.odb
  exec env EXTRACT_DB=$folder/eco_extract.odb EXTRACT_SPEF=$folder/eco_extracted.spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_extract_script \
    >@ stdout 2>@ stderr
  set stream [open $folder/eco_extracted.spef]
  set text [read $stream]
  close $stream
  set scales {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::env(CORNERS) {
    set path $folder/eco_extracted_$corner.spef
    set stream [open $path w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF"]
    close $stream
    read_spef -corner $corner $path
  }
}

# Move the lone buffer of a macro output to beside its pin
# The router can take such a net round the pins along the macro's edge, so
# the buffer goes to the pin, outside the edge by the tie spacing of
# resize.tcl, and its own output net takes the distance.
proc eco_pull_macro_loads {nets} {
  set block [ord::get_db_block]
  set offset [expr {6 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock] || [llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set cell [get_lib_cells -of_objects [get_cells [$load getName]]]
    if {[$load getPlacementStatus] ne "PLACED" || ![$cell is_buffer]} {
      continue
    }

    # Find the macro edge that holds the pin
    set pin [$driver getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set macro [[$driver getInst] getBBox]
    set width [[$load getMaster] getWidth]
    set height [[$load getMaster] getHeight]
    set gaps [dict create \
      west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
      south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
      west {set x [expr {[$macro xMin] - $offset - $width}]; set y [expr {$y - $height / 2}]}
      east {set x [expr {[$macro xMax] + $offset}]; set y [expr {$y - $height / 2}]}
      south {set x [expr {$x - $width / 2}]; set y [expr {[$macro yMin] - $offset - $height}]}
      north {set x [expr {$x - $width / 2}]; set y [expr {[$macro yMax] + $offset}]}
    }
    $load setLocation $x $y
    incr moved
  }
  return $moved
}

# Repair on the extracted wiring
# The edits judge new and changed nets by their placement estimate, which
# can read a routed net well below its load. A new buffer routed at 401.5 fF
# (run r10). In run r13 a 350 um clock-gate enable that the estimate put at
# +0.18 ns signed off at -0.264 ns, and the weight table's A_DOUT[51], routed
# round the macro's pin congestion to its buffer 119 um away, reached 69.45 fF
# against 64 fF. Each round extracts the database as sign-off does, moves the
# lone buffer of a macro output that is over its limit to the pin, repairs
# the nets over a limit with half of each limit as margin, and repairs setup
# and hold past their targets, until a round finds nothing to repair. Given a
# clock, a round first gives the registers short of setup on the extracted
# wiring a later clock, as eco_skew_for_setup below does before routing.
# Given a spread target as well, a round whose clock arrivals spread wider
# delays the early registers first. The balance before routing judges its
# new clock nets by their placement estimate, which read the channel's
# spread at 0.460 ns where its extracted wiring gave 0.709 ns (run r26).
proc eco_repair_extracted {log_stem route_args setup_target hold_target {skew_clock ""} {spread_target ""}} {
  for {set round 1} {$round <= 4} {incr round} {
    eco_read_extracted $::env(RESULTS_DIR)
    set nets [eco_signal_limit_nets]
    lassign [eco_timing_summary "round $round on the extracted wiring"] setup - hold
    puts "round $round: [llength $nets] signal nets over a limit on their extracted wiring"
    set spread 0.0
    if {$spread_target ne ""} {
      set values [lsort -real [dict values [eco_clock_latencies $skew_clock]]]
      set spread [expr {[lindex $values end] - [lindex $values 0]}]
      puts [format "round %d: %s spread %.3f ns on the extracted wiring" $round $skew_clock $spread]
    }
    if {[llength $nets] == 0 && $setup >= $setup_target && $hold >= $hold_target &&
        ($spread_target eq "" || $spread <= $spread_target)} {
      return
    }
    if {$round == 4} {
      puts "the extracted wiring still misses after three repairs"
      return
    }
    set snapshot [eco_snapshot]
    global_route -start_incremental
    est::set_parasitics_src placement
    puts "moved [eco_pull_macro_loads $nets] buffers to their macro pins"
    foreach net $nets {
      rsz::repair_net_cmd $net 0 50 50
    }

    # Repair timing with the changed nets on their estimates
    # Setup is repaired 0.2 ns past its target, since the estimates of the
    # nets that the repair changes read low: a repair to +0.279 ns came out
    # at +0.071 ns once routed. Buffer removal is left out, because its
    # slew estimate crashed OpenROAD on the routed top (signal 11 in
    # Resizer::stitchTrees). Buffering is left out too, because rebuffering a
    # routed net from its global route stopped the channel's ECO at 8.0 ns
    # once a resized pin had left the net's guides (RSZ-0074, runs r21 and
    # r24), so this repair only sizes and swaps.
    puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"
    if {$spread_target ne "" && $spread > $spread_target} {
      eco_balance_clock $skew_clock $spread_target 8 2 0
    }
    if {$skew_clock ne "" && $setup < $setup_target} {
      set latest [tcl::mathfunc::max {*}[dict values [eco_clock_latencies $skew_clock]]]
      puts "gave [eco_skew_for_setup $skew_clock [expr {$setup_target + 0.1}] $latest] registers short of setup a later clock"
    }
    if {$setup < $setup_target} {
      repair_timing -setup -setup_margin [expr {$setup_target + 0.2}] -repair_tns 100 -skip_gate_cloning \
        -skip_buffer_removal -skip_buffering -verbose
    }
    if {$hold < $hold_target} {
      repair_timing -hold -hold_margin [expr {$hold_target + 0.02}] -verbose
      puts "gave [eco_mend_hold $hold_target] hold endpoints a delay cell"
    }

    # Legalize, reroute and repair antennas
    puts "placed [eco_partition_antennas $snapshot] antenna diodes at the partitions"
    eco_legalize $snapshot
    puts "unrouted [eco_unroute [eco_changed_nets $snapshot]] nets with changed pins"
    eco_end_global_route $snapshot
    eco_detailed_route $::env(LOG_DIR)/${log_stem}_$round.log {*}$route_args
    for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
      repair_antennas
      eco_detailed_route $::env(LOG_DIR)/${log_stem}_${round}_antenna_$antenna_round.log {*}$route_args
    }
  }
}

# Delay the hold endpoints that the repair leaves
# repair_timing -hold can stop with an endpoint short of its margin
# (RSZ-0064). On the channel at 8.0 ns a scan input stayed 0.037 ns under
# zero through two rounds once the clock tree was balanced (run r25). Each
# such pin with setup slack to spare gets a delay cell of its own.
proc eco_mend_hold {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set names [lmap path_end [find_timing_paths -path_delay min -group_path_count 100 -slack_max $target] {
    get_full_name [get_property $path_end endpoint]
  }]
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 1.0} {
      puts "left the hold endpoint [get_full_name $pin] with [get_property $pin slack_max] ns of setup slack"
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_mend_
    incr count
  }
  return $count
}

# Legalize only the cells that an edit added, moved or resized
proc eco_legalize {snapshot} {
  set block [ord::get_db_block]
  set locked {}
  lassign $snapshot placed_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name] &&
        [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Antenna diodes at the partitions on the nets that the edits changed
# A hardened partition's abstract carries no antenna areas, so neither the
# router nor check_antennas sees a gate that a partition output drives, or
# the gates behind a partition input, as at risk. The flow puts a diode
# beside each such gate before routing (antenna.tcl). Buffers that the ECO
# adds on those nets get one too, as does a partition input whose net the
# edits split from its diode. A gate with a diode on its net within 10 um
# needs no other.
set ::eco_partition_masters {}
proc eco_partition_antennas {snapshot} {
  if {[llength $::eco_partition_masters] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set added 0
  foreach net [eco_changed_nets $snapshot] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Find the gates at risk and the diodes already on the net
    set targets {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        lappend diodes [lrange [$iterm getAvgXY] end-1 end]
      } elseif {$master in $::eco_partition_masters} {
        if {[$iterm isInputSignal]} {
          lappend targets $iterm
        } else {
          foreach sink [$net getITerms] {
            set sink_master [[[$sink getInst] getMaster] getName]
            if {[$sink isInputSignal] && $sink_master ni [concat $::eco_partition_masters sg13g2_antennanp]} {
              lappend targets $sink
            }
          }
        }
      }
    }

    # Place a diode beside each gate without one in reach
    foreach target [lsort -unique $targets] {
      lassign [lrange [$target getAvgXY] end-1 end] x y
      set covered 0
      foreach point $diodes {
        lassign $point diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set index [incr ::eco_antenna_count]
      while {[$block findInst "eco_antenna_$index"] ne "NULL"} {
        set index [incr ::eco_antenna_count]
      }
      set cell [odb::dbInst_create $block $diode "eco_antenna_$index"]
      [$cell findITerm A] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend diodes [list $x $y]
      incr added
    }
  }
  return $added
}
set ::eco_antenna_count 0

# Signal nets that an edit changed since a snapshot, as timing nets
proc eco_changed_signal_nets {snapshot} {
  set nets {}
  foreach net [eco_changed_nets $snapshot] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set found [get_nets -quiet [$net getName]]
    if {$found ne ""} {
      lappend nets $found
    }
  }
  return $nets
}

# Worst slack and the electrical violations at both corners
# The violations are counted from the report, because the fanout counter
# crashes when it runs before any fanout check has been reported.
proc eco_timing_summary {label} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
      set kind $name
    } elseif {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  set figures [list [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] {*}[dict values $counts]]
  puts [format "%s: setup %.3f ns (%d endpoints failing), hold %.3f ns (%d failing), %d slew, %d capacitance and %d fanout violations" \
    $label {*}$figures]
  return $figures
}

# Sign-off's parasitics of each corner, when its run judged this database
# Returns a list of corner and file, or nothing with the reason printed.
proc eco_signoff_spefs {folder db} {
  set report $folder/report.json
  if {![file readable $report]} {
    puts "no sign-off record at $report"
    return {}
  }
  set sha [lindex [exec sha256sum $db] 0]
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[string first "\"$sha\"" $text] < 0} {
    puts "the sign-off run in $folder judged another database than $db"
    return {}
  }
  set spefs {}
  foreach corner $::env(CORNERS) {
    set lib [lsearch -inline -regexp $::env([string toupper $corner]_LIB_FILES) {sg13g2_stdcell_.*\.lib$}]
    regexp {sg13g2_stdcell_(.*)\.lib$} $lib -> name
    set path $folder/parasitics/$name.spef
    if {![file readable $path]} {
      eco_fail "the sign-off run in $folder left no $path"
    }
    lappend spefs $corner $path
  }
  return $spefs
}

# Read a level's extracted wiring into every corner
proc eco_read_spef {path} {
  if {![file readable $path]} {
    eco_fail "no extracted wiring at $path"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}

# Compare timing after the ECO with the figures before it
# Worst setup and hold slack must not fall below both zero and their value
# before, and no electrical check may fail more often.
proc eco_compare_timing {before_path} {
  if {![file readable $before_path]} {
    eco_fail "no timing before the ECO at $before_path"
  }
  set stream [open $before_path]
  set before [read $stream]
  close $stream
  set after [eco_timing_summary "after the ECO"]
  puts "before the ECO: $before"
  lassign $before setup_before - hold_before - slew_before capacitance_before fanout_before
  lassign $after setup_after - hold_after - slew_after capacitance_after fanout_after
  set failures {}
  if {$setup_after < min($setup_before, 0)} {
    lappend failures [format "setup slack fell from %.3f to %.3f ns" $setup_before $setup_after]
  }
  if {$hold_after < min($hold_before, 0)} {
    lappend failures [format "hold slack fell from %.3f to %.3f ns" $hold_before $hold_after]
  }
  foreach kind {slew capacitance fanout} {
    if {[set ${kind}_after] > [set ${kind}_before]} {
      lappend failures "[set ${kind}_after] $kind violations against [set ${kind}_before] before"
    }
  }
  return $failures
}

# Supply shapes near an area, by layer name, as {x0 y0 x1 y1 net}
proc eco_supply_shapes {area} {
  set block [ord::get_db_block]
  set shapes [dict create]
  foreach {net_name volts} [eco_rails] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![eco_overlap $bounds $area]} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
          set layers [concat $layers [eco_cut_layer $layers]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          dict lappend shapes [$layer getName] [list {*}$bounds $net_name]
        }
      }
    }
  }
  return $shapes
}

# Whether a stack at a point would come near another supply net's shapes
proc eco_stack_clear {template x y net_name supply margin} {
  foreach part [lindex $template 1] {
    lassign $part kind object dx dy x0 y0 x1 y1
    if {$kind eq "via"} {
      set layers [list [$object getBottomLayer] [$object getTopLayer]]
      set layers [concat $layers [eco_cut_layer $layers]]
    } else {
      set layers [list $object]
    }
    set box [list [expr {$x + $x0 - $margin}] [expr {$y + $y0 - $margin}] [expr {$x + $x1 + $margin}] [expr {$y + $y1 + $margin}]]
    foreach layer $layers {
      if {![dict exists $supply [$layer getName]]} {
        continue
      }
      foreach shape [dict get $supply [$layer getName]] {
        if {[lindex $shape 4] ne $net_name && [eco_overlap $box $shape]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Via stacks on every crossing of a rail with the net's straps that has none
proc eco_stack_rail {net rail template strap_layer margin} {
  set swire [odb::dbSWire_create $net ROUTED]
  set supply [eco_supply_shapes $rail]
  set placed {}
  set count 0
  foreach crossing [eco_crossings $net [[[ord::get_db_tech] findRoutingLayer 1] getName] $strap_layer $rail] {
    lassign $crossing x y stacked
    if {$stacked || ![eco_stack_clear $template $x $y [$net getName] $supply $margin]} {
      continue
    }
    lappend placed {*}[eco_place_stack $swire $template $x $y]
    incr count
  }
  return [list $count $placed]
}

# Add a strap of the net on the strap layer beside a hot spot
# The strap stands in the gap that holds the peak, as near the peak as the
# clearance to the straps on either side allows, joined by a bar to the
# net's own strap at the side of the gap and stacked down to every rail of
# the net that it crosses in the tile. Returns the count of stacks, the
# strap's x in microns and the new shapes, or nothing when no gap fits.
proc eco_add_strap {net tile_box peak_x peak_y template strap_layer clearance margin} {
  set block [ord::get_db_block]
  set rail_layer [[[ord::get_db_tech] findRoutingLayer 1] getName]
  set width [lindex $template 0]
  lassign $tile_box bx0 by0 bx1 by1

  # Find the gap on the strap layer that holds the peak
  set supply [eco_supply_shapes [list [expr {2 * $bx0 - $bx1}] $by0 [expr {2 * $bx1 - $bx0}] $by1]]
  set left ""
  set right ""
  if {[dict exists $supply $strap_layer]} {
    foreach shape [dict get $supply $strap_layer] {
      lassign $shape x0 y0 x1 y1 owner
      if {$x0 <= $peak_x && $x1 >= $peak_x} {
        return {}
      }
      if {$x1 < $peak_x && ($left eq "" || $x1 > [lindex $left 2])} {
        set left $shape
      }
      if {$x0 > $peak_x && ($right eq "" || $x0 < [lindex $right 0])} {
        set right $shape
      }
    }
  }
  if {$left eq "" || $right eq ""} {
    return {}
  }
  set low [expr {[lindex $left 2] + $clearance + $width / 2}]
  set high [expr {[lindex $right 0] - $clearance - $width / 2}]
  if {$high < $low} {
    return {}
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {(min($high, max($low, $peak_x)) / $grid) * $grid}]
  if {[lindex $left 4] eq [$net getName]} {
    set bar [list [lindex $left 2] [expr {$x - $width / 2}]]
  } elseif {[lindex $right 4] eq [$net getName]} {
    set bar [list [expr {$x + $width / 2}] [lindex $right 0]]
  } else {
    return {}
  }

  # Take the rails of the net that the strap crosses, in one run without a macro between
  set rails {}
  foreach rail [eco_net_shapes $net $rail_layer] {
    lassign $rail x0 y0 x1 y1 type
    set y [expr {($y0 + $y1) / 2}]
    if {$type eq "FOLLOWPIN" && $x0 < $x - $width && $x1 > $x + $width && $y > $by0 && $y < $by1} {
      lappend rails $y
    }
  }
  set rails [lsort -integer $rails]
  if {[llength $rails] < 2} {
    return {}
  }
  set pitch [expr {[lindex $rails 1] - [lindex $rails 0]}]
  foreach a [lrange $rails 0 end-1] b [lrange $rails 1 end] {
    set pitch [expr {min($pitch, $b - $a)}]
  }
  set nearest 0
  for {set i 0} {$i < [llength $rails]} {incr i} {
    if {abs([lindex $rails $i] - $peak_y) < abs([lindex $rails $nearest] - $peak_y)} {
      set nearest $i
    }
  }
  set first $nearest
  while {$first > 0 && [lindex $rails $first] - [lindex $rails $first-1] <= $pitch} {
    incr first -1
  }
  set last $nearest
  while {$last < [llength $rails] - 1 && [lindex $rails $last+1] - [lindex $rails $last] <= $pitch} {
    incr last
  }
  set rails [lrange $rails $first $last]

  # Draw the strap and its bar, then the stacks
  set layer [[ord::get_db_tech] findLayer $strap_layer]
  set swire [odb::dbSWire_create $net ROUTED]
  set y0 [expr {[lindex $rails 0] - $width}]
  set y1 [expr {[lindex $rails end] + $width}]
  set bar_y [lindex $rails [expr {$nearest - $first}]]
  odb::dbSBox_create $swire $layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1 STRIPE
  odb::dbSBox_create $swire $layer [lindex $bar 0] [expr {$bar_y - $width / 2}] [lindex $bar 1] [expr {$bar_y + $width / 2}] STRIPE
  set placed {}
  set count 0
  foreach y $rails {
    if {![eco_stack_clear $template $x $y [$net getName] $supply $margin]} {
      continue
    }
    lappend placed {*}[eco_place_stack $swire $template $x $y]
    incr count
  }
  return [list $count [eco_microns $x] $placed]
}

# Clock tree cells inside a box that placement may move
proc eco_clock_cells {box} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    if {$x < [lindex $box 0] || $x >= [lindex $box 2] || $y < [lindex $box 1] || $y >= [lindex $box 3]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Move a group of cells away from its centre to twice its spread, and at
# least half the given distance from it
proc eco_spread {cells distance} {
  set count [llength $cells]
  set x_sum 0
  set y_sum 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / $count}]
  set centre_y [expr {$y_sum / $count}]
  set index 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $centre_x}]
    set dy [expr {$y - $centre_y}]
    set length [expr {hypot($dx, $dy)}]
    if {2 * $length < $distance / 2} {
      set angle [expr {2 * acos(-1) * $index / $count}]
      set dx [expr {$distance / 2 * cos($angle)}]
      set dy [expr {$distance / 2 * sin($angle)}]
    } else {
      set dx [expr {2 * $dx}]
      set dy [expr {2 * $dy}]
    }
    $inst setLocation [expr {round($centre_x + $dx)}] [expr {round($centre_y + $dy)}]
    incr index
  }
}

# Hot spots of every rail, as {net "column row" mV x y instance}
proc eco_find_spots {stem tile threshold prominence} {
  set spots {}
  foreach {net volts} [eco_rails] {
    foreach spot [eco_hot_spots [eco_tile_drops $stem.$net.csv $volts $tile] $threshold $prominence] {
      lappend spots [list $net {*}$spot]
    }
  }
  return $spots
}

# Clear each hot spot, and return the new supply shapes and the records
# A rail that crosses a strap of its net without a via stack gets the
# missing stacks along its whole length. Elsewhere the spot gets a strap of
# its own, and clock buffers that cluster there are spread apart.
proc eco_clear_spots {level spots tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rail_layer [[[ord::get_db_tech] findRoutingLayer 1] getName]
  set strap_layer TopMetal1
  set clearance [expr {5 * $dbu}]
  set margin [expr {$dbu / 2}]
  set new_shapes {}
  set records {}
  foreach spot $spots {
    lassign $spot net key drop x y inst
    set net_object [$block findNet $net]
    if {![info exists template($net)]} {
      set template($net) [eco_stack_template $net_object $rail_layer $strap_layer]
    }
    lassign $key column row
    set tile_box [list [expr {max($column * $tile, [$core xMin])}] [expr {max($row * $tile, [$core yMin])}] \
      [expr {min(($column + 1) * $tile, [$core xMax])}] [expr {min(($row + 1) * $tile, [$core yMax])}]]
    set record [list $level $net {*}$key $tile [format %.1f [eco_microns $x]] [format %.1f [eco_microns $y]]]

    # Stack a rail that has lost its vias
    set rail [eco_rail_at $net_object $rail_layer $x $y]
    set missing 0
    foreach crossing [eco_crossings $net_object $rail_layer $strap_layer $rail] {
      incr missing [expr {![lindex $crossing 2]}]
    }
    if {$missing > 0} {
      lassign [eco_stack_rail $net_object $rail $template($net) $strap_layer $margin] count shapes
      if {$count > 0} {
        lappend new_shapes {*}$shapes
        set rail_y [eco_microns [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]]
        lappend records [list {*}$record "rail without grid vias" \
          [format "%d via stacks on the rail at y = %.2f" $count $rail_y] [format %.2f $drop]]
        continue
      }
    }

    # Spread clustered clock buffers
    set changes {}
    set clock_cells [eco_clock_cells $tile_box]
    if {[llength $clock_cells] >= 3} {
      eco_spread $clock_cells [expr {10 * $dbu}]
      lappend changes "[llength $clock_cells] clock buffers spread"
    }

    # Add a strap beside the peak
    set strap [eco_add_strap $net_object $tile_box $x $y $template($net) $strap_layer $clearance $margin]
    if {$strap ne ""} {
      lassign $strap count strap_x shapes
      lappend new_shapes {*}$shapes
      lappend changes [format "%s strap at x = %.2f with %d stacks" $strap_layer $strap_x $count]
    }
    set cause [expr {[llength $clock_cells] >= 3 ? "clustered clock buffers" : "cell current between straps"}]
    lappend records [list {*}$record $cause \
      [expr {[llength $changes] ? [join $changes ", "] : "none: no gap for a strap"}] [format %.2f $drop]]
  }
  return [list $new_shapes $records]
}

# Hot-spot record
# Each row holds the level, rail, tile column and row, tile size, peak in
# microns, cause, change and the drop before, in mV at the analysed power.
proc eco_write_spots {path rows} {
  set stream [open $path w]
  puts $stream [join {level rail column row tile_dbu x_um y_um cause change before_mv} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

# Print the hot spots with their drop before and after
proc eco_report_spots {path stem report} {
  if {![file readable $path]} {
    eco_fail "no hot-spot record at $path"
  }
  set stream [open $path]
  gets $stream
  set rows {}
  while {[gets $stream line] >= 0} {
    lappend rows [split $line \t]
  }
  close $stream
  set volts [dict create {*}[eco_rails]]
  set after [dict create]
  set lines {}
  lappend lines [format "%-12s %-4s %-20s %-28s %-72s %8s %8s" level rail "place (um)" cause "change made" before after]
  foreach row $rows {
    lassign $row level net column row_index tile x y cause change before
    if {![dict exists $after $net,$tile]} {
      dict set after $net,$tile [eco_tile_drops $stem.$net.csv [dict get $volts $net] $tile]
    }
    set tiles [dict get $after $net,$tile]
    set key "$column $row_index"
    set now [expr {[dict exists $tiles $key] ? [lindex [dict get $tiles $key] 0] : 0.0}]
    lappend lines [format "%-12s %-4s %-20s %-28s %-72s %8.2f %8.2f" $level $net "($x, $y)" $cause $change $before $now]
  }
  if {[llength $rows] == 0} {
    lappend lines "no hot spots"
  }
  set stream [open $report w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Clock latency of every register and memory clock pin of one clock
# A path tag names the edge that the path started from, so a falling-edge
# register counts from the falling edge. The latest arrival over the loaded
# corners is kept, which is the slow corner's.
proc eco_clock_latencies {clock_name} {
  sta::find_timing
  set clock [sta::find_clock $clock_name]
  set latencies [dict create]
  foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock_name} {
        continue
      }
      set origin [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set latency [sta::time_sta_ui [expr {[$path arrival] - $origin}]]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set latencies [get_full_name $pin] $latest
    }
  }
  return $latencies
}

# Buffer that drives a clock pin, past a register's own clock inverter
proc eco_clock_leaf {iterm} {
  set driver [eco_clock_driver [$iterm getNet]]
  if {$driver eq "NULL"} {
    return NULL
  }
  set cell [get_lib_cells -of_objects [get_cells [$driver getName]]]
  if {[get_property $cell is_inverter] && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2} {
    set driver [eco_clock_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc eco_clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Narrow the spread of a clock's arrivals to a target skew
# The tree builder hangs some leaf buffers on a parent far across the block
# and some registers directly on an inner tree net. In the channel at 8.0 ns
# the SRAM input registers beside the macros arrived up to 0.73 ns after
# the earliest registers, against 0.6 ns of skew (run r24). A late leaf
# buffer is moved from its parent's net to its grandparent's, one stage
# earlier, where that net has room under the fanout limit. Once no late
# leaf can move, or where leaves are not to move, the registers that are too
# early get one buffer for each clock net that drives them. Every round is
# timed again, with the changed nets on their placement estimates.
proc eco_balance_clock {clock_name target fanout_limit {rounds 5} {move_leaves 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set latencies [eco_clock_latencies $clock_name]
    set values [lsort -real [dict values $latencies]]
    set early [lindex $values 0]
    set late [lindex $values end]
    puts [format "clock balance round %d: %d pins from %.3f to %.3f ns, skew %.3f ns" \
      $round [llength $values] $early $late [expr {$late - $early}]]
    if {$late - $early <= $target || $round == $rounds} {
      break
    }

    # Move late leaves one stage up
    set count 0
    set candidates [dict create]
    if {$move_leaves} {
      set candidates $latencies
    }
    dict for {pin latency} $candidates {
      if {$latency <= $early + $target} {
        continue
      }
      set leaf [eco_clock_leaf [sta::sta_to_db_pin [get_pins $pin]]]
      if {$leaf eq "NULL" || [$leaf getName] in $moved || [$leaf findITerm A] eq "NULL"} {
        continue
      }
      set input [$leaf findITerm A]
      set parent [eco_clock_driver [$input getNet]]
      if {$parent eq "NULL" || [$parent findITerm A] eq "NULL"} {
        continue
      }
      set grandparent_net [[$parent findITerm A] getNet]
      set grandparent [eco_clock_driver $grandparent_net]
      if {$grandparent eq "NULL" || [[$grandparent getMaster] isBlock] ||
          [llength [$grandparent_net getITerms]] > $fanout_limit} {
        continue
      }
      $input disconnect
      $input connect $grandparent_net
      lappend moved [$leaf getName]
      incr count
    }
    if {$count > 0} {
      puts "moved $count late leaf buffers one stage up"
      continue
    }

    # Delay early registers by one buffer for each clock net
    set groups [dict create]
    dict for {pin latency} $latencies {
      if {$latency < $late - $target} {
        set sta_pin [get_pins $pin]
        dict lappend groups [get_full_name [get_nets -of_objects $sta_pin]] $sta_pin
      }
    }
    dict for {net pins} $groups {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
        set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
        set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_balance_
      incr count
    }
    puts "gave $count groups of early clock pins a buffer"
    if {$count == 0} {
      break
    }
  }
  return [expr {$late - $early}]
}

# Give a register short of setup a later clock
# The interpolator's range sums end on registers whose own outputs have over
# 5 ns to spare, and their incoming paths missed by 0.107 ns on the kit's
# Liberty 0.1.4 (run r24). Such a register gets a buffer on its clock pin
# where its outgoing setup slack, its incoming hold slack and the clock's
# spread leave room for the buffer's delay. With one pass at 0.2 ns the sums
# still read -0.037 ns in flat timing on 0.1.4 (run r25), so the registers
# are timed again after each pass, and one still short gets a further buffer,
# up to three passes.
proc eco_skew_for_setup {clock_name target latest {passes 3}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set latencies [eco_clock_latencies $clock_name]
    set names [lmap path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $target] {
      get_full_name [get_property $path_end endpoint]
    }]
    set count 0
    foreach name [lsort -unique $names] {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
      set output [get_pins -quiet -of_objects $cell -filter "name==Q"]
      if {$clock_pin eq "" || $output eq "" || ![dict exists $latencies [get_full_name $clock_pin]]} {
        continue
      }
      if {[get_property $output slack_max] < 1.0 || [get_property $pin slack_min] < 0.3 ||
          [dict get $latencies [get_full_name $clock_pin]] + 0.2 > $latest} {
        continue
      }
      lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins $clock_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_skew_
      incr count
    }
    puts "skew pass $pass: gave $count registers short of setup a later clock"
    incr total $count
    if {$count == 0} {
      break
    }
  }
  return $total
}
