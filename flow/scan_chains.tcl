# Scan chain tracing

# Scan flops of the kit: scan data in, scan enable, scan out
set ::scan_cell_pattern sg13g2_sdf*
set ::scan_data_pin SCD
set ::scan_enable_pin SCE
set ::scan_out_pin Q

# Cells that a scan path may pass through between two flops, with their
# input and output pins (lockup latches, delay cells and buffers)
set ::scan_through_cells {
  sg13g2_dllrq_1 D Q
  sg13g2_dlygate4sd1_1 A X
  sg13g2_dlygate4sd2_1 A X
  sg13g2_dlygate4sd3_1 A X
  sg13g2_buf_1 A X
  sg13g2_buf_2 A X
  sg13g2_buf_4 A X
  sg13g2_buf_8 A X
  sg13g2_buf_16 A X
}

# Scan-out ports as a glob, set from the specification
set ::scan_out_glob {scan_out\[*\]}

# Read the chain specification's count, length and ports. Commands with
# no bearing on them are accepted and ignored.
proc scan_record_spec {command args} {
  set ::scan_spec($command) $args
}

proc scan_read_spec {file_name} {
  array unset ::scan_spec
  set spec [interp create -safe]
  foreach command {segment exclude lockup_cell tie_high_cell hold_cells test_mode test_clock
      gating_order clone_gates} {
    $spec alias $command list
  }
  foreach command {chains max_length scan_ports scan_enable} {
    $spec alias $command scan_record_spec $command
  }
  $spec invokehidden source $file_name
  interp delete $spec
  foreach command {chains max_length scan_ports scan_enable} {
    if {![info exists ::scan_spec($command)]} {
      utl::error FLW 926 "$file_name has no $command"
    }
  }
  lassign $::scan_spec(scan_ports) in_port out_port
  set ::scan_out_glob "$out_port\\\[*\\\]"
  return [dict create chains [lindex $::scan_spec(chains) 0] \
    max_length [lindex $::scan_spec(max_length) 0] \
    in_pattern "$in_port\[{}\]" out_pattern "$out_port\[{}\]" \
    enable [lindex $::scan_spec(scan_enable) 0]]
}

proc scan_bterm_name {pattern index} {
  return [string map [list "{}" $index] $pattern]
}

# Through cells followed in series from one net. Repair puts strings of
# buffers on scan links: the stock setup repair put 34 rebuffer cells between
# a FIFO offset flop and the next flop of its chain on the full router, two
# more than the earlier limit of 32. The limit only stops a runaway search.
set ::scan_through_depth 256

# Scan pins on one net: {flop inst}, {through inst out_pin} and {port bterm}.
# A buffer, delay cell or latch counts only if its output leads on to a
# scan pin, so that port buffers and functional loads are left out.
proc scan_next_hops {net {depth 0}} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match $::scan_cell_pattern $master] && $pin eq $::scan_data_pin} {
      lappend hops [list flop $inst]
      continue
    }
    foreach {cell in out} $::scan_through_cells {
      if {$master eq $cell && $pin eq $in && $depth < $::scan_through_depth} {
        set out_net [[$inst findITerm $out] getNet]
        if {$out_net ne "NULL" && [llength [scan_next_hops $out_net [expr {$depth + 1}]]] > 0} {
          lappend hops [list through $inst $out]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out_glob [$bterm getName]]} {
      lappend hops [list port $bterm]
    }
  }
  return $hops
}

# Trace chain i from its scan-in port. Returns {flops throughs end_port}.
proc scan_trace_chain {in_pattern index} {
  set block [ord::get_db_block]
  set name [scan_bterm_name $in_pattern $index]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "scan-in port $name not found"
  }
  set net [$bterm getNet]
  set flops {}
  set throughs {}
  set seen [dict create]
  while {$net ne "NULL"} {
    set hops [scan_next_hops $net]
    set scan_hops [lsearch -all -inline -not -index 0 $hops port]
    set port_hops [lsearch -all -inline -index 0 $hops port]
    if {[llength $scan_hops] > 1} {
      utl::error FLW 911 "scan net [$net getName] of chain $index feeds [llength $scan_hops] scan inputs"
    }
    if {[llength $scan_hops] == 0} {
      if {[llength $port_hops] != 1} {
        utl::error FLW 912 "chain $index ends on net [$net getName] with no scan-out port"
      }
      return [list $flops $throughs [[lindex $port_hops 0 1] getName]]
    }
    lassign [lindex $scan_hops 0] kind inst out
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 913 "chain $index loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
      set net [[$inst findITerm $::scan_out_pin] getNet]
    } else {
      lappend throughs [$inst getName]
      set net [[$inst findITerm $out] getNet]
    }
  }
  utl::error FLW 914 "chain $index stops at an unconnected scan output"
}

# Trace every chain and write one line per chain and flop
proc scan_write_chains {in_pattern count file_name} {
  set chains {}
  set out [open $file_name w]
  for {set i 0} {$i < $count} {incr i} {
    lassign [scan_trace_chain $in_pattern $i] flops throughs port
    puts $out "chain $i [scan_bterm_name $in_pattern $i] $port length [llength $flops] through [llength $throughs]"
    foreach flop $flops {
      puts $out "  $flop"
    }
    lappend chains [list $flops $throughs $port]
  }
  close $out
  return $chains
}
