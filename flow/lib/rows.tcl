# Rows around macros

# Cut rows under each macro and its halo, and drop pieces too short to hold
# more than a few cells
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 20
