# Rows round the SRAMs

# Cut the rows back to the halos, and drop pieces too short for a cell group
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM) -row_min_width 10
