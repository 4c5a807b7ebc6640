# Global-route capacity

# Keep signal wires off Metal4 over the macros, 1 um in from each edge so
# that the pins stay reachable. The SRAMs leave 3 um gaps between their
# Metal4 obstructions and supply columns, and wires routed there ended as
# shorts to VDD! and VSS! that the detailed router never cleared.
set block [ord::get_db_block]
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set inset [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [expr {[$box xMin] + $inset}] \
      [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Give TopMetal1 tracks at the pitch its rules allow. The kit's LEF and
# the platform's tracks put them 2.28 um apart, but a TopMetal1 wire is
# 1.64 um wide and needs 1.64 um of spacing, so wires on neighbouring tracks
# break the spacing rule. Global routing counted every track, and over the
# SRAMs, where TopMetal1 is the only vertical layer left, the detailed
# router was left with a few hundred spacing violations and shorts that it
# never cleared (runs/router/baseline.rst, seventh baseline). At 3.28 um
# (width plus spacing) every track is usable. A 7.2 um global-route cell
# then holds two or three tracks, and any derate rounds two down to one, so
# TopMetal1 is not derated. Done here and not in the floorplan's tracks, so
# that the frozen start stays as recorded.
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $topmetal1]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Derate Metal2 by half, to keep pin access open on it, and the other layers
# by 20 to 30%. Set here and not at the floorplan, so that the placer does
# not inflate cells for it. Metal2 at 0.65 with Metal3 at 0.5 left overflow
# beside and over the SRAM blocks (GRT-0116), and Metal2 at 0.3 left the
# detailed router 34,000 violations to clear. Metal3 and Metal5, the
# horizontal layers, at 0.2 left the baseline at clk 9.5 ns and ni_clk 7.5 ns
# with five global-route cells one track over (GRT-0116), all at the right
# edge of the SRAM column where the read data leave the channels (capacity
# 24 to 26, usage one more), and the router suggested 17%; at 0.15 they have
# one or two tracks more there (runs/router/rebuild.rst, section The first
# 7.5 ns ni_clk make). At 0.15 the stock flow's global route still stopped
# three times on one-track overflows at the same edge (capacity 25, usage
# 26, horizontal Metal3 and Metal5), each time with the router suggesting
# 11%: the reversed chains at 9.5/7.5 ns and the baseline at 9.7/6.5 ns in
# the incremental routes after repair (GRT-0232), and the 9.7/6.2 ns
# candidate in its first route (GRT-0116), with Metal3 at 49.7% and Metal5
# at 15.9% of their capacity over the whole block (runs/router/rebuild.rst,
# section The first make at 9.7 and 6.5 ns). At 0.10 a global-route cell
# there of about 29 tracks offers 26 in place of 25, one point below the
# router's 11%. Every routed run so far ended at zero detailed-routing
# violations, in 37 min to 2 h.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalise in each cell's own channel in the stock step's repairs and in
# the post-route hook (flow/legalise.tcl)
source [file join [file dirname [info script]] legalise.tcl]
escan_flow_wrap_legaliser
