# Macro registers

# Put each SRAM data and control register beside its macro pin
# At 8.0 ns a read leaves about 0.95 ns after the macro's clock-to-output,
# and a falling-edge input register about 3.36 ns for its clock-to-output,
# the wire and the macro's setup. The placer is not timing driven here and
# left such registers up to 2 ns of wire away (the top's weight table in its
# first placements at 8.0 ns, r20 and r21), where repair's buffers on the
# long nets then crowded the table's pin column. Each register that is a
# data pin's only load, or that drives a macro input, goes just outside the
# macro's nearest edge at the pin, before repair buffers the wires.
proc macro_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set others {}
  foreach other [$net getITerms] {
    if {[$other getInst] ne [$iterm getInst]} {
      lappend others $other
    }
  }
  if {[$iterm isOutputSignal]} {
    if {[llength $others] == 1 && [[[[lindex $others 0] getInst] getMaster] isSequential]} {
      return [[lindex $others 0] getInst]
    }
  } elseif {[$iterm isInputSignal]} {
    foreach other $others {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {1 * $dbu}]
set pulled 0
set done {}
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set register [macro_register $iterm]
    if {$register eq "" || [$register getName] in $done} {
      continue
    }
    lappend done [$register getName]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Step out of the nearest edge
    set edges [list \
      [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $width - $gap}] [expr {$y - $height / 2}]] \
      [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] [expr {$y - $height / 2}]] \
      [list [expr {$y - [$outline yMin]}] [expr {$x - $width / 2}] [expr {[$outline yMin] - $height - $gap}]] \
      [list [expr {[$outline yMax] - $y}] [expr {$x - $width / 2}] [expr {[$outline yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance new_x new_y
    $register setLocation $new_x $new_y
    incr pulled
  }
}
puts "placed $pulled macro registers at their pins"
