# Layout picture

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_DB)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "wrote $::env(PICTURE)"
