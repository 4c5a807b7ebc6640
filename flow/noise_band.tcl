#!/usr/bin/env tclsh
# Noise band of the baseline's reruns
#
# usage: tclsh noise_band.tcl BASELINE RERUN... -- INFORMATIONAL...
#   Each argument is a sign-off out folder with report.json and
#   slack_figures.txt. The band is the largest spread of each figure over
#   the runs before --; the runs after it are printed beside it only.
package require json

set figures {
  setup_slack_func_slow_1p08V_125C_ns setup_slack_func_fast_1p32V_m40C_ns
  hold_slack_func_slow_1p08V_125C_ns hold_slack_func_fast_1p32V_m40C_ns
  setup_tns_func_slow_1p08V_125C_ns setup_tns_func_fast_1p32V_m40C_ns
  hold_tns_func_slow_1p08V_125C_ns hold_tns_func_fast_1p32V_m40C_ns
  router_violations wire_length_um cell_area_um2
}

# Read one run's figures, slack totals included
proc run_figures {folder} {
  set report [file join $folder report.json]
  set totals [file join $folder slack_figures.txt]
  foreach path [list $report $totals] {
    if {![file readable $path]} {
      error "noise_band: $path cannot be read"
    }
  }
  set handle [open $report]
  set values [dict get [json::json2dict [read $handle]] figures]
  close $handle
  set handle [open $totals]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+) (\S+) (setup|hold) wns_ns \S+ tns_ns (\S+)} $line -> mode corner side tns]} {
      dict set values ${side}_tns_${mode}_${corner}_ns $tns
    }
  }
  close $handle
  return $values
}

set banded {}
set informational {}
set target banded
foreach argument $argv {
  if {$argument eq "--"} {
    set target informational
  } else {
    lappend $target $argument
  }
}
if {[llength $banded] < 2} {
  error "noise_band: give the baseline and at least one rerun"
}

# Print each figure, its runs and the band
puts [format "%-38s %s %10s  %s" figure [join [lmap run [concat $banded $informational] {format %14s [file tail $run]}] " "] band ""]
foreach run [concat $banded $informational] {
  set values($run) [run_figures $run]
}
foreach figure $figures {
  set row {}
  set spread {}
  foreach run [concat $banded $informational] {
    if {![dict exists $values($run) $figure]} {
      error "noise_band: [file tail $run] has no figure $figure"
    }
    set value [dict get $values($run) $figure]
    lappend row [format %14.4f $value]
    if {$run in $banded} {
      lappend spread $value
    }
  }
  set band [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]
  puts [format "%-38s %s %10.4f" $figure [join $row " "] $band]
}
