# Rows around macros

# Cut the rows back to the macro halo, so that the halo holds no cells and
# the utilisation counts only the rows that cells can use.
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block the halos for placement too. Without a blockage the global placer
# counts a halo as free area and fills it, and legalisation then piles those
# cells into the first rows beside the macro (DPL-0036 after the tree).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}
