# Rows around macros

# The kit has no tap or end cells, so only cut the rows
if {[info exists ::env(TKL_ROW_HALO)]} {
  lassign $::env(TKL_ROW_HALO) halo_x halo_y
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
} else {
  cut_rows
}
