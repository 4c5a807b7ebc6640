# Stitched chain trace

# Read the stitched database named by the caller
set database $::env(WIRE_BUDGET_DB)
set output $::env(WIRE_BUDGET_CHAINS)
set chain_count $::env(WIRE_BUDGET_CHAIN_COUNT)
set in_bus [expr {[info exists ::env(WIRE_BUDGET_SCAN_IN)] ? $::env(WIRE_BUDGET_SCAN_IN) : "scan_in"}]
set out_bus [expr {[info exists ::env(WIRE_BUDGET_SCAN_OUT)] ? $::env(WIRE_BUDGET_SCAN_OUT) : "scan_out"}]
puts "wire_budget_trace: reading $database"
read_db $database
set block [ord::get_db_block]

# Classify a load as a scan-data pin or a cell that a scan path passes through
proc scan_load_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
    return flop
  }
  if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master] && $pin eq "A"} {
    return X
  }
  if {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
    return Q
  }
  return ""
}

# Return the scan loads of a net as {flop INST}, {port NAME} or
# {through INST OUT_PIN}, keeping a through cell only when it leads on
proc scan_hops {net depth} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::out_bus\\\[*" [$bterm getName]]} {
      lappend hops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [scan_load_kind $iterm]
    if {$kind eq "flop"} {
      lappend hops [list flop [[$iterm getInst] getName]]
    } elseif {$kind ne "" && $depth < 8} {
      set inst [$iterm getInst]
      set next [[$inst findITerm $kind] getNet]
      if {$next ne "NULL" && [llength [scan_hops $next [expr {$depth + 1}]]]} {
        lappend hops [list through [$inst getName] $kind]
      }
    }
  }
  return $hops
}

# Follow each chain from its scan-in port to a scan-out port
set channel [open $output w]
set total 0
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "$in_bus\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "wire_budget_trace: $in_bus\[$c\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set seen [dict create]
  set end ""
  while {$end eq ""} {
    set hops [scan_hops $net 0]
    if {[llength $hops] != 1} {
      error "wire_budget_trace: chain $c net [$net getName] has [llength $hops] scan loads ($hops)"
    }
    lassign [lindex $hops 0] kind name pin
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $seen $name]} {
      error "wire_budget_trace: chain $c loops at $name"
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$kind eq "flop"} {
      lappend flops $name
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      error "wire_budget_trace: chain $c stops at $name"
    }
  }
  if {$end ne "$out_bus\[$c\]"} {
    error "wire_budget_trace: chain $c ends on $end"
  }
  puts $channel [list $c $end $flops]
  puts "wire_budget_trace: chain $c to $end, [llength $flops] flops"
  incr total [llength $flops]
}
close $channel
puts "wire_budget_trace: $total flops on $chain_count chains written to $output"

# Write the traced chains as a SCANDEF of one piece each, when asked
if {[info exists ::env(WIRE_BUDGET_SCANDEF)] && $::env(WIRE_BUDGET_SCANDEF) ne ""} {
  set channel [open $output]
  set chains [split [string trimright [read $channel]] \n]
  close $channel
  set scandef [open $::env(WIRE_BUDGET_SCANDEF) w]
  puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
  puts $scandef "DESIGN [$block getName] ;\n\nSCANCHAINS [llength $chains] ;\n"
  foreach line $chains {
    lassign $line c end flops
    puts $scandef "- chain${c}_0\n  + START PIN $in_bus\[$c\]\n  + FLOATING"
    foreach flop $flops {
      puts $scandef "    $flop ( IN SCD ) ( OUT Q )"
    }
    puts $scandef "  + STOP PIN $end ;\n"
  }
  puts $scandef "END SCANCHAINS\n\nEND DESIGN"
  close $scandef
  puts "wire_budget_trace: SCANDEF written to $::env(WIRE_BUDGET_SCANDEF)"
}
