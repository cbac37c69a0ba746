# Layout picture

read_db $::env(RESULTS_DIR)/$::env(PICTURE_DB)
file delete $::env(PICTURE)

# Draw in the GUI, off screen when there is no display
# Colours, highlights and labels can be set only while the GUI runs.
if {![info exists ::env(DISPLAY)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}

gui::show {
  # Hide the supply grid, the top metals and the filler and tap cells
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # Hide the signal wires, which cover every cell at this scale
  gui::set_display_controls "Shape Types/Routing/*" visible false

  # Fill the channels green, the memories blue and the logic cells magenta
  # The viewer leaves out cells narrower than a pixel, which at 1,280 pixels
  # are all of the top's, so the cells are drawn as highlights.
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE"} {
      gui::highlight_inst [$instance getName] 3
      continue
    }
    if {![$master isBlock]} {
      continue
    }
    gui::highlight_inst [$instance getName] [expr {[string match RM_IHPSG13_* [$master getName]] ? 7 : 0}]

    # Label each block by its instance, without the memory wrapper's path
    regsub {(\.u_bank)?\.u_sram\.u_macro$} [string map {\\ {}} [$instance getName]] {} label
    set box [$instance getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $label center white 14
  }

  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false

if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
puts "wrote $::env(PICTURE)"
