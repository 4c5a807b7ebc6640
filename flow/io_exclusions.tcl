# Pin exclusions beside edge macros

# Keep pins off every stretch of die edge that a macro, with its halo, runs
# along: such a pin could only be reached around the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo $::env(MACRO_EDGE_KEEPOUT)
set reach [expr {round(2 * $halo * $dbu)}]
set exclusions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max([$die xMin], [$box xMin] - $halo * $dbu) / double($dbu)}]
  set x2 [expr {min([$die xMax], [$box xMax] + $halo * $dbu) / double($dbu)}]
  set y1 [expr {max([$die yMin], [$box yMin] - $halo * $dbu) / double($dbu)}]
  set y2 [expr {min([$die yMax], [$box yMax] + $halo * $dbu) / double($dbu)}]
  if {[$box yMin] - [$die yMin] < $reach} {
    lappend exclusions -exclude [format "bottom:%.2f-%.2f" $x1 $x2]
  }
  if {[$die yMax] - [$box yMax] < $reach} {
    lappend exclusions -exclude [format "top:%.2f-%.2f" $x1 $x2]
  }
  if {[$box xMin] - [$die xMin] < $reach} {
    lappend exclusions -exclude [format "left:%.2f-%.2f" $y1 $y2]
  }
  if {[$die xMax] - [$box xMax] < $reach} {
    lappend exclusions -exclude [format "right:%.2f-%.2f" $y1 $y2]
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]
puts "io_exclusions: $::env(PLACE_PINS_ARGS)"
