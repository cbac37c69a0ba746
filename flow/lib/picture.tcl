# Placed layout picture

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "wrote $::env(PICTURE)"
