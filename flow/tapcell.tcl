# The kit has no tap or end cap cells, so only the rows under and around the
# SRAMs are removed.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
