# Scan endpoint hold slack

proc say {message} {
  puts "scan_hold_change: $message"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "scan_hold_change: $name is not set"
  }
  return $default
}

# Read the settings
set database [setting SCAN_HOLD_DB]
set liberty [setting SCAN_HOLD_LIBERTY]
set sdc [setting SCAN_HOLD_SDC]
set output [setting SCAN_HOLD_OUT]
set spef [expr {[info exists ::env(SCAN_HOLD_SPEF)] ? $::env(SCAN_HOLD_SPEF) : ""}]
# Without the built tree the port budgets count from the ideal clock edge
set tree_built [setting SCAN_HOLD_TREE_BUILT 1]
set helper [setting SCAN_HOLD_HELPER /opt/signoff/sdc.tcl]
set rc_script [setting SCAN_HOLD_RC [file join $::env(FLOW_HOME) platforms/ihp-sg13g2/setRC.tcl]]
foreach path [concat $database $liberty $sdc $spef] {
  if {![file readable $path]} {
    error "scan_hold_change: $path cannot be read"
  }
}
file delete $output

# Read the design
suppress_message STA 1212
foreach path $liberty {
  read_liberty $path
}
read_db $database
set block [ord::get_db_block]
say "read $database"

# Annotate or estimate the parasitics
proc parasitics {} {
  if {$::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }
}
if {$spef eq ""} {
  source $rc_script
}
parasitics

# Read the shift mode
source $helper
if {$tree_built} {
  set ::clock_tree_built 1
}
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again after the constraints, as sign-off does,
# because the port budgets ask for arrivals and the timer then keeps stale
# net models
parasitics
if {$spef ne ""} {
  set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
  say [string trim [join [split $annotation \n] { }]]
}

# Take the named cells as having no delay, to see a link as if they
# were not there. Their pins and wires stay.
set zero_file [expr {[info exists ::env(SCAN_HOLD_ZERO)] ? $::env(SCAN_HOLD_ZERO) : ""}]
if {$zero_file ne ""} {
  set channel [open $zero_file r]
  set zeroed 0
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_hold_change: $name from $zero_file is not in the design"
    }
    set pins [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      get_pins $name/[[$iterm getMTerm] getName]
    }]
    if {[llength $pins] != 2} {
      error "scan_hold_change: $name is not a cell with one input and one output"
    }
    set_assigned_delay -cell -from [lindex $pins 0] -to [lindex $pins 1] 0
    incr zeroed
  }
  close $channel
  say "$zeroed cells taken as having no delay"
}

# Collect the scan endpoints
set wanted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set pin SCD
  } elseif {[string match sg13g2_dllrq* $master] && [string match escan_lockup* [$inst getName]]} {
    set pin D
  } else {
    continue
  }
  dict set wanted "[string map {\\ {}} [$inst getName]]/$pin" [list [$inst findITerm $pin] $master]
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    dict set wanted [string map {\\ {}} [$bterm getName]] [list $bterm port]
  }
}
say "[dict size $wanted] scan endpoints"

# Trace a link back from its endpoint through single-input cells
proc passes_through {master} {
  if {![info exists ::through($master)]} {
    set cell [sta::find_liberty_cell $master]
    set ::through($master) [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $::through($master)
}
proc link {term} {
  set cells {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $cells]
        }
      }
      return [list - $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![passes_through $master] || [llength $cells] >= 64} {
      return [list $name/[[$driver getMTerm] getName] $cells]
    }
    set cells [linsert $cells 0 $name:$master]
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list - $cells]
}

# Clock nets from a register up to its tree's root, through buffers,
# inverters and clock gates
proc clock_nets {inst} {
  set term ""
  foreach pin {CLK GATE_N GATE} {
    if {[set term [$inst findITerm $pin]] ne "NULL"} {
      break
    }
  }
  if {$term eq "" || $term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
    return {}
  }
  set start [$net getName]
  if {[info exists ::clock_path($start)]} {
    return $::clock_path($start)
  }
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[passes_through $master]} {
        set input [lindex [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0]
      } elseif {[string match sg13g2_slgcp* $master]} {
        set input [$driver findITerm CLK]
      } else {
        continue
      }
      set next [$input getNet]
    }
    set net $next
  }
  set ::clock_path($start) $nets
  return $nets
}

# Stages from each register up to where their clock paths meet
proc clock_apart {launch capture} {
  set from [clock_nets $launch]
  set to [clock_nets $capture]
  foreach net $to {
    set at [lsearch -exact $from $net]
    if {$at >= 0} {
      return "$at/[lsearch -exact $to $net]"
    }
  }
  return -
}

# Time every hold endpoint and keep the scan endpoints
# The launch time is the arrival at the start point, so the clock and the
# clock-to-output delay for a register.
set lines [list [join {endpoint master slack_ns arrival_ns required_ns launch_ns capture_clock_ns \
  startpoint driver link clock_apart} \t]]
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000000 \
                    -endpoint_path_count 1] {
  set name [sta::get_full_name [$path_end pin]]
  if {![dict exists $wanted $name]} {
    continue
  }
  lassign [dict get $wanted $name] term master
  lassign [link $term] driver cells
  set values [lmap value [list [$path_end slack] [$path_end data_arrival_time] \
    [$path_end data_required_time] [[[$path_end path] start_path] arrival] \
    [$path_end target_clk_delay]] {
    format %.4f [expr {$value * 1e9}]
  }]
  set start [sta::get_property $path_end startpoint]
  set apart -
  if {![$start is_top_level_port] && ![[$path_end pin] is_top_level_port]} {
    set apart [clock_apart [[sta::sta_to_db_pin $start] getInst] [[sta::sta_to_db_pin [$path_end pin]] getInst]]
  }
  lappend lines [join [list $name $master {*}$values [sta::get_full_name $start] \
    [string map {\\ {}} $driver] [string map {\\ {}} [join $cells ,]] $apart] \t]
  dict unset wanted $name
}

# Fail on any scan endpoint that the timer left without a hold check
if {[dict size $wanted] > 0} {
  error "scan_hold_change: [dict size $wanted] scan endpoints have no hold path, first [lindex [dict keys $wanted] 0]"
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
say "wrote [expr {[llength $lines] - 1}] scan endpoints to $output"

# Report the worst hold path of each named endpoint in full
set detail_file [expr {[info exists ::env(SCAN_HOLD_DETAIL)] ? $::env(SCAN_HOLD_DETAIL) : ""}]
if {$detail_file ne ""} {
  set channel [open $detail_file r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set report [file rootname $output].rpt
  file delete $report
  foreach name $names {
    if {[string match scan_out* $name]} {
      set to [get_ports $name]
    } else {
      set to [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    report_checks -path_delay min -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $report
  }
  say "reported [llength $names] paths in full to $report"
}
