# Power grid for the upright floorplan trials
#
# A trial copy of the router's power grid script, not used by any make
# target. As committed, with a second macro grid for SRAMs turned by a
# right angle: their supply bars then run across, so TopMetal1 straps cross
# them through stacked vias.

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 and TopMetal2 straps, ring
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grids: the SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 bars,
# which the core grid never reaches. Cross them with two pairs of straps,
# one over the VDD! part and one over the VDDARRAY! part in either
# orientation. Lying flat, the bars run upright and Metal5 straps cross
# them. Standing upright, the bars run across and TopMetal1 straps cross
# them, through stacked vias. Keep the pairs sparse, since the layer that
# routes across an SRAM is Metal5 (flat: TopMetal1): straps every 10 um
# left global routing no track there (GRT-0116).
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2 2 2 2}
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 36.0 \
    -offset 12.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
  define_pdn_grid -name sram_upright -macro -cells $sram_masters -voltage_domains CORE \
    -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2}
  add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 36.0 \
    -offset 12.0
  add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
  add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}
}
