# ROWS
# Rows stop 4 um short of the memories. With the default cut the last row under
# the state memory ended 2.18 um below it, and the PWell between the row's NWell
# and the memory's was narrower than the kit's 1.8 um (NW.b1).
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
