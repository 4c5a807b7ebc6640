# Chain specification

namespace eval ::escan::spec {
  variable current {}
  variable commands {
    chains scan_ports max_length scan_enable test_mode test_clock segment
    exclude lockup_cell tie_high_cell hold_cells gating_order clone_gates
  }
  variable once {
    chains max_length scan_ports scan_enable test_mode test_clock
    lockup_cell tie_high_cell hold_cells gating_order clone_gates
  }
}

proc ::escan::spec::bad {message} {
  error $message {} {ESCAN SPEC}
}

proc ::escan::spec::set_once {key value} {
  variable current
  if {[dict exists $current $key]} {
    bad "$key is given twice"
  }
  dict set current $key $value
}

proc ::escan::spec::expect {command words low high usage} {
  set count [llength $words]
  if {$count < $low || ($high >= 0 && $count > $high)} {
    bad "wrong number of arguments, use '$command $usage'"
  }
}

proc ::escan::spec::cmd_chains {args} {
  expect chains $args 1 1 COUNT
  set count [lindex $args 0]
  if {![string is entier -strict $count] || $count < 1} {
    bad "chains must be a positive integer, not '$count'"
  }
  set_once chains $count
}

proc ::escan::spec::cmd_max_length {args} {
  expect max_length $args 1 1 FLOPS
  set length [lindex $args 0]
  if {![string is entier -strict $length] || $length < 1} {
    bad "max_length must be an integer of at least 1, not '$length'"
  }
  set_once max_length $length
}

proc ::escan::spec::cmd_scan_ports {args} {
  expect scan_ports $args 2 2 "IN OUT"
  foreach {side names} [list in [lindex $args 0] out [lindex $args 1]] {
    if {[catch {llength $names} count] || $count == 0} {
      bad "scan_ports $side must be a bus name or a list of port names"
    }
  }
  set_once scan_ports [list [lindex $args 0] [lindex $args 1]]
}

proc ::escan::spec::single_port {command args} {
  expect $command $args 1 1 PORT
  set port [lindex $args 0]
  if {$port eq "" || [llength $port] != 1} {
    bad "$command needs one port name"
  }
  set_once $command $port
}

proc ::escan::spec::cmd_segment {args} {
  variable current
  expect segment $args 2 -1 "NAME ELEMENT ..."
  set name [lindex $args 0]
  if {$name eq ""} {
    bad "a segment needs a name"
  }
  if {[dict exists $current segments $name]} {
    bad "segment $name is given twice"
  }
  foreach element [lrange $args 1 end] {
    if {$element eq ""} {
      bad "segment $name has an empty element"
    }
  }
  dict set current segments $name [lrange $args 1 end]
}

proc ::escan::spec::cmd_exclude {args} {
  variable current
  expect exclude $args 1 2 "PATTERN ?REASON?"
  set pattern [lindex $args 0]
  if {$pattern eq ""} {
    bad "exclude needs a pattern"
  }
  set reason [lindex $args 1]
  if {$reason eq ""} {
    set reason "excluded by pattern $pattern"
  }
  dict lappend current excludes [list $pattern $reason]
}

proc ::escan::spec::cmd_lockup_cell {args} {
  expect lockup_cell $args 1 1 MASTER
  set_once lockup_cell [lindex $args 0]
}

proc ::escan::spec::cmd_tie_high_cell {args} {
  expect tie_high_cell $args 2 2 "MASTER PIN"
  set_once tie_high_cell [lindex $args 0]
  dict set ::escan::spec::current tie_high_pin [lindex $args 1]
}

proc ::escan::spec::cmd_hold_cells {args} {
  expect hold_cells $args 1 -1 "MASTER ..."
  set_once hold_cells $args
}

proc ::escan::spec::cmd_gating_order {args} {
  expect gating_order $args 1 1 "contiguous|interleaved"
  set mode [lindex $args 0]
  if {$mode ni {contiguous interleaved}} {
    bad "gating_order must be contiguous or interleaved, not '$mode'"
  }
  set_once gating_order $mode
}

proc ::escan::spec::cmd_clone_gates {args} {
  expect clone_gates $args 1 2 "SPAN ?MIN_FLOPS?"
  set span [lindex $args 0]
  if {![string is double -strict $span] || [catch {expr {$span > 0 && $span < Inf}} finite]
      || !$finite} {
    bad "clone_gates SPAN must be a number of um above zero, not '$span'"
  }
  set flops 16
  if {[llength $args] == 2} {
    set flops [lindex $args 1]
    if {![regexp {^[0-9]+$} $flops] || [scan $flops %d] < 1} {
      bad "clone_gates MIN_FLOPS must be an integer of at least 1, not '$flops'"
    }
  }
  set_once clone_gates [list [expr {double($span)}] [scan $flops %d]]
}

# Read the file one command at a time, so that an error names its line.
proc ::escan::spec::read {path} {
  variable current
  variable commands

  set text [::escan::read_text $path -spec]
  set current [dict create file $path segments {} excludes {}]

  # Build an interpreter that knows only the specification commands
  set interpreter [interp create -safe]
  try {
    foreach command [$interpreter eval {info commands}] {
      $interpreter hide $command
    }
    foreach command $commands {
      switch -- $command {
        scan_enable - test_mode - test_clock {
          interp alias $interpreter $command {} ::escan::spec::single_port $command
        }
        default {
          interp alias $interpreter $command {} ::escan::spec::cmd_$command
        }
      }
    }

    # Evaluate each complete command with its first line number
    set buffer ""
    set first 0
    set number 0
    foreach line [split $text \n] {
      incr number
      if {$buffer eq ""} {
        set first $number
      }
      append buffer $line \n
      if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $buffer]} {
        continue
      }
      if {[string trim $buffer] ne ""} {
        evaluate $interpreter $path $first $buffer
      }
      set buffer ""
    }
    if {[string trim $buffer] ne ""} {
      ::escan::fail spec "$path line $first: the command is not complete (unbalanced braces, brackets or quotes)"
    }
  } finally {
    interp delete $interpreter
  }

  # Check required commands and fill defaults
  foreach {key command} {chains chains max_length max_length scan_ports scan_ports
                         scan_enable scan_enable} {
    if {![dict exists $current $key]} {
      ::escan::fail spec "$path has no $command command"
    }
  }
  set defaults {
    test_mode "" test_clock "" lockup_cell sg13g2_dllrq_1
    tie_high_cell sg13g2_tiehi tie_high_pin L_HI
    hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    gating_order contiguous clone_gates {}
  }
  foreach {key value} $defaults {
    if {![dict exists $current $key]} {
      dict set current $key $value
    }
  }
  dict set current scan_in [lindex [dict get $current scan_ports] 0]
  dict set current scan_out [lindex [dict get $current scan_ports] 1]
  dict unset current scan_ports
  return $current
}

proc ::escan::spec::evaluate {interpreter path line script} {
  if {[catch {$interpreter eval $script} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "ESCAN" && [lindex $code 1] eq "INPUT"} {
      return -options $options $message
    }
    if {[regexp {^invalid command name "(.*)"$} $message -> name]} {
      set message "unknown command '$name'"
    }
    ::escan::fail spec "$path line $line: $message"
  }
}

# Name matching. Only * and ? are wild, so the brackets of bus bits match
# themselves. A database name is also tried without its escapes.
proc ::escan::spec::glob_to_match {pattern} {
  return [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
}

proc ::escan::spec::matches {pattern name} {
  set exact [glob_to_match $pattern]
  if {[string match $exact $name]} {
    return 1
  }
  set plain [string map {\\ ""} $name]
  return [expr {$plain ne $name && [string match $exact $plain]}]
}

proc ::escan::spec::is_pattern {text} {
  return [expr {[string first * $text] >= 0 || [string first ? $text] >= 0}]
}

# Order matched names by their last bracketed index, then by name. Names
# without an index follow the indexed ones.
proc ::escan::spec::order {names} {
  set keyed {}
  foreach name $names {
    set plain [string map {\\ ""} $name]
    if {[regexp {.*\[(\d+)\]} $plain -> index]} {
      lappend keyed [list 0 [scan $index %d] $name]
    } else {
      lappend keyed [list 1 0 $name]
    }
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set result {}
  foreach item $keyed {
    lappend result [lindex $item 2]
  }
  return $result
}

# Port names of one side of scan_ports: a list of exactly COUNT names, or a
# bus name whose bits 0 to COUNT-1 are taken. With one chain, a port of the
# given name is taken before a bus bit.
proc ::escan::spec::port_list {value count exists_command} {
  if {[llength $value] == $count && ($count > 1 || [{*}$exists_command $value])} {
    return $value
  }
  if {[llength $value] != 1} {
    ::escan::fail spec "scan_ports lists [llength $value] ports for $count chains"
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result "$value\[$i\]"
  }
  return $result
}
