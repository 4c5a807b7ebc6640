# Routed scan wirelength case

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set case_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)

# Keep the router on one thread, so the routed segments repeat exactly
set_thread_count 1

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $case_dir/wirelength_case.v
link_design wirelength_case

initialize_floorplan -die_area {0 0 90 30} -core_area {4.8 3.78 85.92 22.68} \
  -site CoreSite
source $platform/make_tracks.tcl

# Place the cells by hand, x in sites from the core edge and y in rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {name site row} {
  f1 3 0   u_load1 5 1   u_dly 95 0   f2 104 0
  u_lockup 118 1   u_tie 136 1   u_load2 108 1
  f3 55 2   u_share 40 3   u_load3 20 3   f4 6 2   u_load4 62 3
} {
  set inst [$block findInst $name]
  set x [expr {[$core xMin] + round($site * 0.48 * $dbu)}]
  set y [expr {[$core yMin] + round($row * 3.78 * $dbu)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Pin the ports on the left and right edges
place_pin -pin_name scan_in -layer Metal3 -location {0.2 5.67} -pin_size {0.4 0.3}
place_pin -pin_name scan_out -layer Metal3 -location {0.2 13.23} -pin_size {0.4 0.3}
place_pins -hor_layers Metal3 -ver_layers Metal2 -exclude left:* -exclude bottom:* \
  -exclude top:*
check_placement -verbose

write_db $out_dir/wirelength_case_placed.odb

# Route
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -droute_end_iter 10 -verbose 0
write_db $out_dir/wirelength_case.odb
