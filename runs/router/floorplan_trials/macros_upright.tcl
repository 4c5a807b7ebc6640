# Floorplan trial: inner pairs upright
#
# A trial copy of the router's SRAM placement script, not used by any make
# target. Needs the trial power grid pdn_upright.tcl.
#
# Ports 0 and 1 place their pair side by side along the bottom and top core
# edges, pins facing in. Ports 2, 3 and 4 stand their pairs upright in the
# core, back to back with their pins facing out to the left and right.
# An SRAM obstructs Metal1 to Metal4 and leaves Metal5, a horizontal layer,
# and TopMetal1, a vertical one, to route over it. Lying flat, an inner pair
# was a 784 um wall that vertical routes could cross only on TopMetal1, one
# track per 3.28 um, and detailed routing never cleared the crossing over
# port 3's pair. Standing upright, a pair is crossed horizontally on Metal5
# with a track every 0.42 um, and vertical routes pass beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Snap a position onto the site and row grid of the core
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}

# Name a port's SRAM as the database holds it, with escaped brackets
proc sram {port index} {
  return "g_input\\\[$port\\\].u_port.u_buffer.g_sram.g_macro\\\[$index\\\].u_sram"
}

# Check that an SRAM's pins face the side they were placed to face. The
# pins all lie on the bottom edge of the unrotated view.
proc check_pins {port index side} {
  set block [ord::get_db_block]
  set inst [$block findInst [sram $port $index]]
  set box [$inst getBBox]
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  set found [dict create \
    bottom [expr {[$pin yMin] == [$box yMin]}] top [expr {[$pin yMax] == [$box yMax]}] \
    left [expr {[$pin xMin] == [$box xMin]}] right [expr {[$pin xMax] == [$box xMax]}]]
  if {![dict get $found $side]} {
    error "macros: port $port SRAM $index has its pins off its $side side ($found)"
  }
}

# Place an SRAM turned by a right angle. place_macro checks the core bounds
# with the unturned size (MPL-0034), so set it in the database directly.
proc place_upright {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s placed at (%.3f, %.3f) (%.3f, %.3f), orientation %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orient]
}

set left $core_x1
set right [snap [expr {$core_x2 - $width}] $core_x1 $site_width down]
set top [snap [expr {$core_y2 - $height}] $core_y1 $row_height down]

# Edge blocks: one macro of each pair on the bottom edge and one on the top
# edge would leave its partner's pins facing the die edge, so the pair
# stands side by side along the edge instead.
place_macro -macro_name [sram 0 0] -location [list $left $core_y1] -orientation MX
place_macro -macro_name [sram 0 1] -location [list $right $core_y1] -orientation MX
place_macro -macro_name [sram 1 0] -location [list $left $top] -orientation R0
place_macro -macro_name [sram 1 1] -location [list $right $top] -orientation R0
foreach index {0 1} {
  check_pins 0 $index top
  check_pins 1 $index bottom
}

# Inner blocks: three upright pairs, each two macros back to back with a
# 5 um gap, share the core width with four equal bands of logic, and stand
# in the middle of the height between the edge blocks' halos.
set gap 5.0
set pair_width [expr {2 * $height + $gap}]
set band [expr {(($core_x2 - $core_x1) - 3 * $pair_width) / 4.0}]
set low [expr {$core_y1 + $height + $halo}]
set high [expr {$top - $halo}]
set y [snap [expr {($low + $high - $width) / 2.0}] $core_y1 $row_height up]
foreach port {2 3 4} slot {1 2 3} {
  set x0 [snap [expr {$core_x1 + $slot * $band + ($slot - 1) * $pair_width}] \
    $core_x1 $site_width up]
  set x1 [snap [expr {$x0 + $height + $gap}] $core_x1 $site_width up]
  place_upright [sram $port 0] $x0 $y R270
  place_upright [sram $port 1] $x1 $y R90
  check_pins $port 0 left
  check_pins $port 1 right
}
