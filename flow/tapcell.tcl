# Rows stop at every SRAM's keep-out, and the pieces left beside a blocked
# channel are too short to keep.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 30
