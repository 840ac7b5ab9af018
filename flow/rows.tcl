# Rows stop 10 um from every macro edge, which leaves 80 um of rows in each
# 100 um channel. IHP needs no tap cells.
cut_rows -halo_width_x 10 -halo_width_y 10
