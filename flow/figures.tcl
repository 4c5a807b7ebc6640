# Figures of a finished variant

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ESCAN_FLOW_DIR)/scan_chains.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/figures.txt w]

# Count cells and area, fill left out
set cells 0
set buffers 0
set delay_cells 0
set cell_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  } elseif {[string match sg13g2_dlygate* $name]} {
    incr delay_cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $record [format "cells %d" $cells]
puts $record [format "buffers %d" $buffers]
puts $record [format "delay_cells %d" $delay_cells]
puts $record [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "cell_area_without_buffers_um2 %.1f" [expr {$cell_area - $buffer_area}]]
puts $record [format "utilisation_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]

# Trace the chains
set spec [scan_read_spec $::env(SCAN_SPEC)]
set lengths {}
foreach chain [scan_write_chains [dict get $spec in_pattern] [dict get $spec chains] \
    $::env(REPORTS_DIR)/final_chains.rpt] {
  lappend lengths [llength [lindex $chain 0]]
}
puts $record "chain_lengths [join $lengths { }]"
puts $record "chain_min [tcl::mathfunc::min {*}$lengths]"
puts $record "chain_max [tcl::mathfunc::max {*}$lengths]"
close $record
