# Rows

# Cut the rows 5 um clear of every macro. The kit needs no well taps.
cut_rows -halo_width_x 5 -halo_width_y 5
