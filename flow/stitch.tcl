# Scan stitching on the frozen start

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ESCAN_FLOW_DIR)/scan_chains.tcl
source $::env(ESCAN_FLOW_DIR)/dont_touch.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set mode $::env(STITCH_MODE)
set report_dir $::env(REPORTS_DIR)

# Read M, L and the ports from the chain specification, the one source
# for every stitch mode
set spec [scan_read_spec $::env(SCAN_SPEC)]
set chain_count [dict get $spec chains]
set max_length [dict get $spec max_length]
set in_pattern [dict get $spec in_pattern]
set out_pattern [dict get $spec out_pattern]
set enable_port [dict get $spec enable]
puts "stitch: mode $mode, $chain_count chains of at most $max_length flops"

# Check the scan ports
set port_names {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend port_names [scan_bterm_name $in_pattern $i] [scan_bterm_name $out_pattern $i]
}
lappend port_names $enable_port
foreach name $port_names {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 920 "scan port $name is missing from the design"
  }
}
set bterm_count [llength [$block getBTerms]]

# Free the scan outputs from their tie cells. The RTL ties them low, and a
# tie or port buffer left behind would drive nothing.
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm [scan_bterm_name $out_pattern $i]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0
         && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    puts "stitch: removing [$driver getName] ([[$driver getMaster] getName]) behind [$bterm getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$next ne "NULL" && [llength [$next getITerms]] + [llength [$next getBTerms]] > 1} {
      break
    }
    set net $next
  }
}

# Stitch
switch $mode {
  stock - stock_reverse {
    set_dft_config -max_length $max_length -clock_mixing no_mix \
      -scan_enable_name_pattern $enable_port \
      -scan_in_name_pattern $in_pattern -scan_out_name_pattern $out_pattern
    report_dft_config
    tee -file $report_dir/dft_plan.rpt { report_dft_plan -verbose }
    execute_dft_plan
  }
  escan {
    source $::env(ESCAN_FLOW_DIR)/escan_stitch.tcl
  }
  default {
    utl::error FLW 921 "unknown STITCH_MODE $mode"
  }
}

# Reverse each stock chain on the same flops
if {$mode eq "stock_reverse"} {
  for {set i 0} {$i < $chain_count} {incr i} {
    lassign [scan_trace_chain $in_pattern $i] flops throughs port
    set in_net [[$block findBTerm [scan_bterm_name $in_pattern $i]] getNet]
    set out_bterm [$block findBTerm $port]
    foreach flop $flops {
      [[$block findInst $flop] findITerm $::scan_data_pin] disconnect
    }
    set previous $in_net
    foreach flop [lreverse $flops] {
      set inst [$block findInst $flop]
      [$inst findITerm $::scan_data_pin] connect $previous
      set previous [[$inst findITerm $::scan_out_pin] getNet]
    }
    $out_bterm connect $previous
  }
}

# Check the chains
set chains [scan_write_chains $in_pattern $chain_count $report_dir/scan_chains.rpt]
set total 0
set longest 0
set shortest inf
set index 0
foreach chain $chains {
  lassign $chain flops throughs port
  set length [llength $flops]
  incr total $length
  set longest [expr {max($longest, $length)}]
  set shortest [expr {min($shortest, $length)}]
  if {$port ne [scan_bterm_name $out_pattern $index]} {
    utl::error FLW 922 "chain $index ends on $port"
  }
  incr index
}
if {[llength [$block getBTerms]] != $bterm_count} {
  utl::error FLW 923 "stitching added [expr {[llength [$block getBTerms]] - $bterm_count}] ports"
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match $::scan_cell_pattern [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
puts "stitch: $chain_count chains, $total of $scan_total scan flops, lengths $shortest to $longest"
if {$total != $scan_total} {
  utl::error FLW 924 "[expr {$scan_total - $total}] scan flops are on no chain"
}
if {$mode ne "escan" && $longest > $max_length} {
  utl::error FLW 925 "a stock chain holds $longest flops, over the limit of $max_length"
}

# Buffer the scan ports, as global placement did for the functional ones
set buffer_index 0
foreach name $port_names {
  set bterm [$block findBTerm $name]
  set net_name [[$bterm getNet] getName]
  incr buffer_index
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net $net_name -buffer_cell $::env(SCAN_PORT_BUFFER) \
      -buffer_name scan_port_buffer_$buffer_index
  } else {
    insert_buffer -net $net_name -load_pins [get_ports $name] \
      -buffer_cell $::env(SCAN_PORT_BUFFER) -buffer_name scan_port_buffer_$buffer_index
  }
}

# Clear the dont-touch mark before ORFS repairs the design
scan_mark_dont_touch 0

write_db $::env(RESULTS_DIR)/3_3_place_gp.stitched.odb
