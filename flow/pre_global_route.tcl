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

# Derate Metal2 by half, to keep pin access open on it, Metal4 by 30%, and
# Metal3 and Metal5, the horizontal layers, by 10%. Set here and not at the
# floorplan, so that the placer does not inflate cells for it. At the right
# edge of the SRAM column, where the read data leave the channels, a
# global-route cell has about 29 horizontal tracks, and larger derates on
# Metal3 and Metal5 stopped the stock flow's global route there on
# one-track overflows (runs/router/rebuild.rst, sections The first 7.5 ns
# ni_clk make and The first make at 9.7 and 6.5 ns).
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

# Repair at global route on parasitics fitted to sign-off's extraction at
# each corner, to a slew limit of its own (flow/repair_parasitics.tcl)
source [file join [file dirname [info script]] repair_parasitics.tcl]
escan_flow_repair_parasitics
