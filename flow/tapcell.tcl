# Rows around the macros

# Cut the rows under each macro and its halo
# The kit has no tap or end cap cells, so cutting rows is all this step does. Row pieces under 30 um are dropped,
# because no TopMetal1 strap may cross them (the channel between the gradient lines and feature A).
cut_rows -halo_width_x $::env(FDE_HALO) -halo_width_y $::env(FDE_HALO) -row_min_width 30
