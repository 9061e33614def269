# ----------------------------------------------------------------------------
# bumps.tcl    Supply bump grid of the slice
# ----------------------------------------------------------------------------
# Read by flow/pdn.tcl for the M9 buses and by scripts/power_sources.py for
# the sign-off feed points, so both follow one grid.

# Bump grid, die coordinates in um
set bump_pitch   50.0
set bump_vss_x   13.36
set bump_vdd_x   38.36
set bump_row_y   25.0

# M9 bus under each bump column
set bus_offsets  {-6.0 -2.0 2.0 6.0}
set bus_width    1.8

# Feed points along each strap, from the bump centre
set feed_offsets {-5.0 0.0 5.0}
