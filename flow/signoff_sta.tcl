# Slack totals and hold classes from a sign-off run

# Take the libraries, database and parasitics that sign-off timed, from its
# own session script for this mode and corner
set folder $::env(SIGNOFF_OUT)/timing/$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)
set session [read [open $folder/sta.tcl]]
foreach name {libs odb spef sdc vars} {
  if {![regexp "\nset ::so::$name (\[^\n\]*)" $session -> value]} {
    error "signoff_sta: no $name in $folder/sta.tcl"
  }
  eval [list set signoff($name)] $value
}

# Time the mode as sign-off does
suppress_message STA 1212
foreach lib $signoff(libs) {
  read_liberty $lib
}
read_db $signoff(odb)
read_spef $signoff(spef)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} $signoff(vars) {
  set ::$name $value
  set ::env($name) $value
}
foreach {name value} [split $::env(SIGNOFF_MODE_VARS) " ="] {
  if {$name ne ""} {
    set ::$name $value
    set ::env($name) $value
  }
}
foreach sdc $signoff(sdc) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Report slack totals
set record [open $::env(SIGNOFF_FIGURES) a]
foreach side {max min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  puts $record [format "%s %s %s wns_ns %.3f tns_ns %.3f" $::env(SIGNOFF_MODE) \
    $::env(SIGNOFF_CORNER) [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# List every setup and recovery endpoint below zero, worst first
set listing [open $::env(SIGNOFF_FIGURES).$::env(SIGNOFF_MODE).$::env(SIGNOFF_CORNER).setup w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
  puts $listing [format "%.4f %s %s" [sta::get_property $end slack] \
    [get_full_name [sta::get_property $end startpoint]] \
    [get_full_name [sta::get_property $end endpoint]]]
}
close $listing

# Class every hold endpoint below zero
array set count {scan_link 0 port 0 functional_input 0 other 0}
array set total {scan_link 0.0 port 0.0 functional_input 0.0 other 0.0}
set listing [open $::env(SIGNOFF_FIGURES).$::env(SIGNOFF_MODE).$::env(SIGNOFF_CORNER).hold w]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0.0] {
  set slack [sta::get_property $end slack]
  set to [sta::get_property $end endpoint]
  set from [sta::get_property $end startpoint]
  set pin_name [sta::get_property $to lib_pin_name]
  if {[$to is_top_level_port] || [$from is_top_level_port]} {
    set class port
  } elseif {$pin_name eq "SCD" || [string match sg13g2_dllrq* [get_property [$to instance] ref_name]]} {
    set class scan_link
  } elseif {$pin_name eq "D"} {
    set class functional_input
  } else {
    set class other
  }
  incr count($class)
  set total($class) [expr {$total($class) + $slack}]
  puts $listing [format "%s %.4f %s %s" $class $slack [get_full_name $from] [get_full_name $to]]
}
close $listing
foreach class {scan_link port functional_input other} {
  puts $record [format "%s %s hold_class %s endpoints %d tns_ns %.3f" $::env(SIGNOFF_MODE) \
    $::env(SIGNOFF_CORNER) $class $count($class) $total($class)]
}
close $record
