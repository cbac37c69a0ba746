# Macro read registers

# Put each SRAM read register beside its data pin
# A read leaves about 0.95 ns after the macro's clock-to-output at 8.0 ns, so
# the register that takes an output pin must sit at the pin. The placer is
# not timing driven here and pulled some toward their loads, up to 2 ns of
# wire away (the top's weight table in its first placement at 8.0 ns). Each
# register that is a data pin's only load goes just outside the macro at the
# pin, before repair buffers the wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {1 * $dbu}]
set pulled 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
      continue
    }
    set register [lindex $loads 0]
    set height [[$register getMaster] getHeight]
    set width [[$register getMaster] getWidth]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y - [$outline yMin] < [$outline yMax] - $y} {
      set y [expr {[$outline yMin] - $height - $gap}]
    } else {
      set y [expr {[$outline yMax] + $gap}]
    }
    $register setLocation $x $y
    incr pulled
  }
}
puts "placed $pulled macro read registers at their pins"
