# Reset assertion paths through clear pins

# Take sign-off's timing session for this mode and corner
set signoff_session_name reset_assertion_timing
source [file join [file dirname [info script]] signoff_session.tcl]

# Time through clear and preset arcs, which the timer skips by default. A
# reset now asserts from its synchroniser's last stage on a clock edge, and
# its effect through the cleared registers must settle before the next edge.
set sta_preset_clear_arcs_enabled 1

# Start at the last stage of every reset synchroniser
set stages [get_cells -quiet -hierarchical *sync_ff2]
if {[llength $stages] == 0} {
  error "reset_assertion_timing: no reset synchroniser stage (*sync_ff2) in the design"
}
set clear_pins [get_pins -quiet -hierarchical -filter "lib_pin_name == RESET_B"]
if {[llength $clear_pins] == 0} {
  error "reset_assertion_timing: no RESET_B pin in the design"
}

# Report each stage's worst path through a clear pin to a data pin, against
# a required slack (RESET_TIMING_MARGIN in ns, default 0)
set margin [expr {[info exists ::env(RESET_TIMING_MARGIN)] ? $::env(RESET_TIMING_MARGIN) : 0.0}]
set failed 0
foreach stage $stages {
  set name [get_full_name $stage]
  set paths [sta::find_timing_paths -from [get_pins $name/CLK] -through $clear_pins \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "reset_assertion_timing: $name: no path through a clear pin"
  }
  set path [lindex $paths 0]
  set slack [sta::get_property $path slack]
  set end [get_full_name [sta::get_property $path endpoint]]
  puts [format "reset_assertion_timing: %s %s %s worst %.3f ns to %s" $::env(SIGNOFF_MODE) \
    $::env(SIGNOFF_CORNER) $name $slack $end]
  if {$slack < $margin} {
    incr failed
  }
}
puts "reset_assertion_timing: [llength $stages] stages, $failed below $margin ns"
if {$failed > 0} {
  error "reset_assertion_timing: $failed reset stages with slack below $margin ns"
}
