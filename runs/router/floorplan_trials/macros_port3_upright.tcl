# Floorplan trial: port 3 upright
#
# A trial copy of the router's SRAM placement script, not used by any make
# target. As committed, except that port 3's pair stands upright (turned by
# a right angle, back to back, pins facing out) in the right part of the
# core beside ports 2 and 4. Needs the trial power grid pdn_upright.tcl.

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

# Edge blocks: one macro of each pair on the bottom edge and one on the top
# edge would leave its partner's pins facing the die edge, so the pair
# stands side by side along the edge instead.
place_macro -macro_name [sram 0 0] -location [list $left $core_y1] -orientation MX
place_macro -macro_name [sram 0 1] -location [list $right $core_y1] -orientation MX
set top [snap [expr {$core_y2 - $height}] $core_y1 $row_height down]
place_macro -macro_name [sram 1 0] -location [list $left $top] -orientation R0
place_macro -macro_name [sram 1 1] -location [list $right $top] -orientation R0

# Inner blocks: the outer bands hold two SRAM pin edges facing each other
# over the same stretch, so they get 1.4 shares of the free height, while
# the inner bands, whose pin edges are side by side, get 0.6
set gap 5.0
set block_height [expr {2 * $height + $gap + 2 * $halo}]
set free [expr {($top - $halo) - ($core_y1 + $height + $halo) - 3 * $block_height}]
set base [expr {$core_y1 + $height + $halo}]
foreach port {2 3 4} x [list $left $right $left] share {1.4 0.6 0.6} {
  set base [expr {$base + $share * $free / 4.0 + $halo}]
  set lower [snap $base $core_y1 $row_height up]
  set upper [snap [expr {$lower + $height + $gap}] $core_y1 $row_height up]
  if {$port != 3} {
    place_macro -macro_name [sram $port 0] -location [list $x $lower] -orientation R0
    place_macro -macro_name [sram $port 1] -location [list $x $upper] -orientation MX
  }
  set base [expr {$upper + $height + $halo}]
}
# port 3 upright, centred in the right part beside ports 2 and 4
set pair_width [expr {2 * $height + $gap}]
set xl [expr {$left + $width + $halo}]
set x0 [snap [expr {($xl + $core_x2 - $pair_width) / 2.0}] $core_x1 $site_width up]
set x1 [snap [expr {$x0 + $height + $gap}] $core_x1 $site_width up]
set low [expr {$core_y1 + $height + $halo}]
set high [expr {$top - $halo}]
set y [snap [expr {($low + $high - $width) / 2.0}] $core_y1 $row_height up]
place_upright [sram 3 0] $x0 $y R270
place_upright [sram 3 1] $x1 $y R90
