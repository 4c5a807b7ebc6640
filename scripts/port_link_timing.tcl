# Scan-in link timing

proc say {message} {
  puts "port_link_timing: $message"
  flush stdout
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {PORT_LINK_ODB PORT_LINK_SLOW PORT_LINK_FAST PORT_LINK_SDC} {
  if {![info exists ::env($name)]} {
    error "port_link_timing: set $name"
  }
}
set read_as [setting PORT_LINK_READ built]
if {$read_as ni {built ideal}} {
  error "port_link_timing: PORT_LINK_READ is '$read_as', not built or ideal"
}
set strip [setting PORT_LINK_STRIP 1]
set report_port [setting PORT_LINK_REPORT 8]

# Wire RC of the flow's session, which the reorder passed to its timing
# process (kohm and pF per um, signal then clock)
lassign [setting PORT_LINK_RC {0.00207259 0.000173072 0.00248603 0.000144812}] \
  signal_r signal_c clock_r clock_c

read_db $::env(PORT_LINK_ODB)
set block [ord::get_db_block]

# Follow each scan input to its first scan-data pin
proc first_pin {block port} {
  set net [[$block findBTerm $port] getNet]
  set holds {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load eq ""} {
      error "port_link_timing: $port ends on net [$net getName] with no load"
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      return [list $load $holds]
    }
    if {[string match escan_hold_* [$inst getName]]} {
      lappend holds [list $inst $net]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "port_link_timing: $port passes more than 64 cells"
}

# Take the reorder's delay cells off each scan-in link, so that the port
# path drives the first flop again
set links {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $ports] {
  lassign [first_pin $block $port] load holds
  if {$strip && [llength $holds] > 0} {
    set source [lindex $holds 0 1]
    $load disconnect
    $load connect $source
    foreach hold $holds {
      set inst [lindex $hold 0]
      set out ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$out ne "" && $out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
  }
  set first [[$load getInst] getName]
  say "$port: first flop $first, [llength $holds] delay cells[expr {$strip ? " removed" : ""}]"
  lappend links $port $first
}

# Read the corners and the wire RC
define_corners slow fast
foreach corner {slow fast} variable {PORT_LINK_SLOW PORT_LINK_FAST} {
  foreach path $::env($variable) {
    read_liberty -corner $corner $path
  }
  set_wire_rc -signal -resistance $signal_r -capacitance $signal_c -corner $corner
  set_wire_rc -clock -resistance $clock_r -capacitance $clock_c -corner $corner
}

# Read the shift mode. Read as built, the SDC sees the tree and the wire
# parasitics as a sign-off session does; read as ideal, it sees neither, as
# the reorder's timing process read it before the fix.
if {$read_as eq "built"} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_sdc $::env(PORT_LINK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {fast slow} {
  say [format "mean arrival of test_clk at the %s corner %.3f ns" $corner [mean_clock_arrival test_clk $corner]]
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  say "port budgets count from [lindex [split $key ,] 1]"
}

# Time every scan-in link
puts [format "%-12s %-58s %9s %9s %9s %9s" port first_flop hold_fast hold_slow setup_fast setup_slow]
foreach {port first} $links {
  set pin [get_pins $first/SCD]
  set row {}
  foreach {delay corner} {min fast min slow max fast max slow} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
    lappend row [format %.3f [sta::time_sta_ui [$path slack]]]
  }
  puts [format "%-12s %-58s %9s %9s %9s %9s" $port $first {*}$row]
}

# Count the shift-mode hold endpoints below zero
foreach corner {fast slow} {
  set counts {scan_data 0 other 0}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    if {[$path_end slack] < 0} {
      dict incr counts [expr {[string match */SCD [get_full_name [$path_end pin]]] ? "scan_data" : "other"}]
    }
  }
  say "hold endpoints below zero at the $corner corner: $counts"
}

# Report one link in full
if {$report_port ne ""} {
  set first [dict get $links scan_in\[$report_port\]]
  report_checks -path_delay min -corner fast -to [get_pins $first/SCD] -format full_clock_expanded -digits 3
}
