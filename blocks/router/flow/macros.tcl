# Router SRAM placement

# The ten SRAMs stand in one column against the left core edge, every
# macro full width. Each input port's pair faces across a channel of its
# own: the lower macro mirrored with its pins up, the upper one with its
# pins down. Pairs stand back to back, so no logic lies beyond a macro's
# back edge and no net between two logic regions has to pass over one. The
# logic sits to the right of the column and in the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set height [expr {[$master getHeight] / double($dbu)}]
set ports 5
set back_gap 2.0

# Snap a position up onto the row grid of the core
proc snap_up {value origin step} {
  return [format %.3f [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]]
}

# Name a port's SRAM as the database holds it, with escaped brackets
proc sram {port index} {
  return "g_input\\\[$port\\\].u_port.u_buffer.g_sram.g_macro\\\[$index\\\].u_sram"
}

# Share the height left by the macros among the channels, in whole rows
set free [expr {$core_y2 - $core_y1 - 2 * $ports * $height - ($ports - 1) * $back_gap}]
set channel_rows [expr {int(floor($free / $ports / $row_height))}]
while {1} {
  set channel [expr {$channel_rows * $row_height}]
  set base $core_y1
  set positions {}
  for {set port 0} {$port < $ports} {incr port} {
    set lower [snap_up $base $core_y1 $row_height]
    set upper [snap_up [expr {$lower + $height + $channel}] $core_y1 $row_height]
    lappend positions $lower $upper
    set base [expr {$upper + $height + $back_gap}]
  }
  if {$upper + $height <= $core_y2 + 1e-6} {
    break
  }
  incr channel_rows -1
}
puts "macros: channels of [format %.2f $channel] um between facing pin edges"

foreach port {0 1 2 3 4} {lower upper} $positions {
  place_macro -macro_name [sram $port 0] -location [list $core_x1 $lower] -orientation MX
  place_macro -macro_name [sram $port 1] -location [list $core_x1 $upper] -orientation R0
}
