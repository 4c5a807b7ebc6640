# Frozen start record

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set record [open $::env(REPORTS_DIR)/start.txt w]

# Write the canonical dump that the record hashes
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# Count cells and area
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}

# Measure the rows left after macros and halos
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $record [format "cells %d" $cells]
puts $record [format "buffers %d" $buffers]
puts $record [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "cell_area_without_buffers_um2 %.1f" [expr {$cell_area - $buffer_area}]]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_area_um2 %.1f" $core_area]
puts $record [format "row_area_um2 %.1f" $row_area]
puts $record [format "utilisation_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $record [format "scan_flops %d" $scan_flops]
puts $record [format "plain_flops %d" $plain_flops]

# Count the stock stitcher's domains: with no length limit to speak of it
# builds one chain per domain
set_dft_config -max_length 1000000 -clock_mixing no_mix
tee -quiet -variable plan { report_dft_plan -verbose }
set domains {}
set pending ""
foreach line [split $plan "\n"] {
  if {[regexp {Scan chain '(\S+)' has (\d+) cells} $line -> chain size]} {
    set pending $size
  } elseif {$pending ne "" && [regexp {\((\S+), (\S+)\)\s*$} $line -> clock edge]} {
    lappend domains [list $clock $edge $pending]
    set pending ""
  }
}
if {[llength $domains] == 0} {
  utl::error FLW 930 "report_dft_plan gave no domains"
}
set total 0
foreach domain $domains {
  puts $record "stock_domain [join $domain { }]"
  incr total [lindex $domain 2]
}
if {$total != $scan_flops} {
  utl::error FLW 931 "the stock domains hold $total flops, the design $scan_flops"
}

# Smallest length limit that gives the stock exactly M chains
for {set chains 4} {$chains <= 32} {incr chains} {
  set length [expr {($total + $chains - 1) / $chains}]
  while {1} {
    set count 0
    foreach domain $domains {
      incr count [expr {([lindex $domain 2] + $length - 1) / $length}]
    }
    if {$count <= $chains} {
      break
    }
    incr length
  }
  if {$count == $chains} {
    puts $record "stock_length_for_chains $chains $length"
  } else {
    puts $record "stock_length_for_chains $chains none"
  }
}
close $record
