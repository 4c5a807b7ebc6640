# Global-route trial on a start database
#
# Legalises the globally placed start, runs pin access, the flow's
# pre-global-route hook and global routing with the flow's arguments, and
# writes the guides and the macro boxes. Environment: DB (the start's
# 3_3_place_gp.odb), OUT (a folder), FLOW_DIR (the project's flow folder).
read_db $::env(DB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
detailed_placement
pin_access
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(OUT)/congestion.rpt
write_guides $::env(OUT)/route.guide
set f [open $::env(OUT)/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    puts $f "[$inst getName] [$inst getOrient] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
  }
}
close $f
