# Rows stop one halo from every macro edge, which leaves 80 um of rows in each
# 100 um channel. IHP needs no tap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
