# Scan replacement

source $::env(ESCAN_FLOW_DIR)/dont_touch.tcl

# Replace the flops, leaving the dont-touch synchronisers plain. This must
# run before the power grid, since scan_replace crashes on IHP once the grid
# is built.
scan_mark_dont_touch 1
scan_replace

# Clear the mark again. With it, global_connect skips the cells' supply pins
# and repair_design stops on their shared reset net (RSZ-3006).
scan_mark_dont_touch 0

# Count the flops by kind
set block [ord::get_db_block]
set scan_count 0
set plain_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_count
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_count
  }
}
puts "scan_replace: $scan_count scan flops, $plain_count plain flops left"
