# Worst slack by capture clock in a sign-off run

# Take sign-off's timing session for this mode and corner
set signoff_session_name clock_slack
source [file join [file dirname [info script]] signoff_session.tcl]

# Keep the worst slack of each capture clock, setup and recovery apart
foreach side {max min} {
  array unset worst
  array unset count
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set clock [sta::get_property $end endpoint_clock]
    set name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    set slack [sta::get_property $end slack]
    if {![info exists worst($name)] || $slack < $worst($name)} {
      set worst($name) $slack
    }
    incr count($name)
  }
  foreach name [lsort [array names worst]] {
    puts [format "clock_slack: %s %s %s %s worst %.3f ns over %d endpoints" $::env(SIGNOFF_MODE) \
      $::env(SIGNOFF_CORNER) [expr {$side eq "max" ? "setup" : "hold"}] $name \
      $worst($name) $count($name)]
  }
}
