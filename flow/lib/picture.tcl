# Placed layout picture

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

save_image -width 640 $::env(PICTURE)
puts "wrote $::env(PICTURE)"
