# Placed layout picture

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Show cells, macros and pins over the grid, without the routing tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width 1200 $::env(PICTURE)
puts "wrote $::env(PICTURE)"
