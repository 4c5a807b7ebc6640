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

# Derate Metal2 by half, to keep pin access open on it, and the other layers
# by 20 to 30%. Set here and not at the floorplan, so that the placer does
# not inflate cells for it. Metal2 at 0.65 with Metal3 at 0.5 left overflow
# beside and over the SRAM blocks (GRT-0116), and Metal2 at 0.3 left the
# detailed router 34,000 violations to clear.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.2
set_global_routing_layer_adjustment TopMetal1 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
