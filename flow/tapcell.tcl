# Rows around macros

# Cut the rows back to the macro halo, so that the halo holds no cells and
# the utilisation counts only the rows that cells can use.
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] \
  -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
