# Liberty scanner

namespace eval ::escan::liberty {
  # cell(CORNER,MASTER)             1 when the corner has the cell
  # attr(CORNER,MASTER,NAME)        cell attributes kept by the scanner
  # pin(CORNER,MASTER,PIN,NAME)     pin attributes (direction, function, ...)
  # pins(CORNER,MASTER)             pin names in file order
  # test(CORNER,MASTER,PIN)         signal_type inside the test_cell group
  # test_pins(CORNER,MASTER)        pin names of the test_cell group in file order
  # fanout(CORNER)                  smallest default_max_fanout of the corner
  variable cell
  variable attr
  variable pin
  variable pins
  variable test
  variable test_pins
  variable fanout
  variable files {}
  variable corners {slow fast}

  variable cell_attributes {
    clock_gating_integrated_cell dont_use area
  }
  variable pin_attributes {
    direction function max_capacitance clock signal_type
    clock_gate_clock_pin clock_gate_out_pin clock_gate_enable_pin
    clock_gate_test_pin state_function
  }
  variable sequential_attributes {
    clocked_on next_state enable data_in
  }
}

proc ::escan::liberty::reset {} {
  variable cell
  variable attr
  variable pin
  variable pins
  variable test
  variable test_pins
  variable fanout
  variable files
  foreach name {cell attr pin pins test test_pins fanout} {
    array unset $name
    array set $name {}
  }
  set files {}
}

proc ::escan::liberty::load {slow_list fast_list} {
  variable files
  reset
  foreach corner {slow fast} list [list $slow_list $fast_list] {
    if {[llength $list] == 0} {
      ::escan::fail liberty "the $corner Liberty list is empty"
    }
    foreach path $list {
      set text [::escan::read_text $path "-${corner}_liberty"]
      scan_text $corner $path $text
      lappend files $corner $path
    }
  }
}

# Scan one file. Only the groups and attributes kept above are stored, and
# every brace is counted, so a file with unbalanced groups is rejected.
proc ::escan::liberty::scan_text {corner path text} {
  variable cell
  variable attr
  variable pin
  variable pins
  variable test
  variable test_pins
  variable fanout
  variable cell_attributes
  variable pin_attributes
  variable sequential_attributes

  set text [mask_text $text strings]

  set stack {}
  set master ""
  set pin_group {}
  set bus_name ""
  set in_test 0
  set line_number 0
  set library_seen 0
  set capacitance_unit 1.0
  foreach line [split $text \n] {
    incr line_number
    if {[string first "\{" $line] < 0 && [string first "\}" $line] < 0
        && [string first ":" $line] < 0 && [string first "load_unit" $line] < 0} {
      continue
    }

    # Break a line holding several statements into one statement a piece
    set line [string trim $line]
    if {[string length $line] - [string length [string map {"\{" "" "\}" "" ";" ""} $line]] > 1
        || ([string first "\}" $line] >= 0 && $line ne "\}")} {
      set statements [split [string map [list "\{" "\{\n" "\}" "\n\}\n" ";" ";\n"] $line] \n]
    } else {
      set statements [list $line]
    }
    foreach statement $statements {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      set tail [string index $statement end]

      # Simple attribute
      set colon [string first ":" $statement]
      if {$tail ne "\{" && $colon > 0 && [string is wordchar [string trim [string range $statement 0 $colon-1]]]} {
        set name [string trim [string range $statement 0 $colon-1]]
        set value [string trim [string range $statement $colon+1 end] " \t;"]
        set value [string trim [string map $strings $value] \"]
        set depth [llength $stack]
        if {$depth == 1 && $name eq "default_max_fanout"} {
          if {![string is double -strict $value]} {
            ::escan::fail liberty "$path line $line_number: bad default_max_fanout '$value'"
          }
          if {![info exists fanout($corner)] || $value < $fanout($corner)} {
            set fanout($corner) $value
          }
        } elseif {$master eq ""} {
          continue
        } elseif {$in_test} {
          if {[llength $pin_group] > 0 && [lindex $stack end] eq "pin"} {
            foreach pin_name $pin_group {
              if {$name eq "signal_type"} {
                set test($corner,$master,$pin_name) $value
              } elseif {$name in {direction function}} {
                set test($corner,$master,$pin_name,$name) $value
              }
            }
          }
        } elseif {[llength $pin_group] > 0 && [lindex $stack end] in {pin bus bundle}} {
          if {$name in $pin_attributes} {
            if {$name eq "max_capacitance"} {
              set value [expr {$value * $capacitance_unit}]
            }
            foreach pin_name $pin_group {
              set pin($corner,$master,$pin_name,$name) $value
            }
          }
        } elseif {[lindex $stack end] in {ff latch}} {
          if {$name in $sequential_attributes} {
            set attr($corner,$master,$name) $value
          }
        } elseif {$depth == 2 && $name in $cell_attributes} {
          set attr($corner,$master,$name) $value
        }
        continue
      }

      # Group start
      if {$tail eq "\{" && [regexp {^([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{$} $statement -> group arguments]} {
        set arguments [string trim [string map {\" ""} [string map $strings $arguments]]]
        set depth [llength $stack]
        lappend stack $group
        if {$depth == 0} {
          if {$group ne "library"} {
            ::escan::fail liberty "$path line $line_number: '$group' group outside a library"
          }
          set library_seen 1
        } elseif {$depth == 1 && $group eq "cell"} {
          set master $arguments
          set cell($corner,$master) 1
          set pins($corner,$master) {}
          set test_pins($corner,$master) {}
          set in_test 0
        } elseif {$master ne "" && $group eq "test_cell"} {
          set in_test 1
        } elseif {$master ne "" && $group in {pin bus bundle}} {
          if {$group eq "pin"} {
            set pin_group [lmap one [split $arguments ,] {string trim $one}]
          } else {
            set bus_name $arguments
            set pin_group [list $arguments]
          }
          foreach pin_name $pin_group {
            if {$in_test} {
              lappend test_pins($corner,$master) $pin_name
            } elseif {![info exists pin($corner,$master,$pin_name,direction)]} {
              lappend pins($corner,$master) $pin_name
              if {$group eq "pin" && $bus_name ne ""} {
                set pin($corner,$master,$pin_name,bus) $bus_name
                if {[info exists pin($corner,$master,$bus_name,direction)]} {
                  set pin($corner,$master,$pin_name,direction) \
                    $pin($corner,$master,$bus_name,direction)
                }
              }
            }
          }
        } elseif {$master ne "" && !$in_test && $group in {ff latch}} {
          set attr($corner,$master,sequential) $group
        }
        continue
      }

      # Group end
      if {$statement eq "\}"} {
        if {[llength $stack] == 0} {
          ::escan::fail liberty "$path line $line_number: '\}' without an open group"
        }
        set group [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$group eq "cell" && [llength $stack] == 1} {
          set master ""
        } elseif {$group eq "test_cell"} {
          set in_test 0
        } elseif {$group eq "pin"} {
          set pin_group [expr {$bus_name ne "" && !$in_test ? [list $bus_name] : {}}]
        } elseif {$group in {bus bundle}} {
          set bus_name ""
          set pin_group {}
        }
        continue
      }

      # Complex attribute such as define (a, b, c) or values ( ... )
      if {[regexp {^([A-Za-z_][\w]*)\s*\((.*)\)\s*;?$} $statement -> name arguments]} {
        if {$name eq "capacitive_load_unit" && [llength $stack] == 1} {
          set capacitance_unit [capacitance_scale $path $line_number [string map $strings $arguments]]
        }
        continue
      }
      ::escan::fail liberty "$path line $line_number: cannot parse '[string range [string map $strings $statement] 0 59]'"
    }
  }
  if {!$library_seen} {
    ::escan::fail liberty "$path holds no library group"
  }
  if {[llength $stack] != 0} {
    ::escan::fail liberty "$path ends inside a '[lindex $stack end]' group"
  }
}

# Drop comments and join continued lines, and hide each quoted string that
# holds a semicolon, a brace or a line break behind a marker kept in
# STRINGS_NAME, so that the line scanner splits statements outside strings
# only. The line breaks taken out go back after the next line break, so
# later lines keep their numbers.
proc ::escan::liberty::mask_text {text strings_name} {
  upvar 1 $strings_name strings
  set strings {}
  set result ""
  set pending 0
  set at 0
  set pattern {/\*(?:[^*]|\*+[^*/])*\*+/|"(?:[^"\\]|\\.)*"}
  foreach range [concat [regexp -all -indices -inline $pattern $text] \
                   [list [list [string length $text] -1]]] {
    lassign $range first last

    # Join continued lines in the plain text before the match
    set plain [string range $text $at $first-1]
    incr pending [regsub -all {\\[ \t]*\r?\n} $plain { } plain]
    if {$pending > 0} {
      set break [string first \n $plain]
      if {$break >= 0} {
        set plain [string replace $plain $break $break [string repeat \n [expr {$pending + 1}]]]
        set pending 0
      }
    }
    append result $plain
    if {$last < 0} {
      break
    }

    # Replace a comment by a space, and a string that would split a line
    set piece [string range $text $first $last]
    set breaks [regexp -all {\n} $piece]
    if {[string index $piece 0] eq "/"} {
      append result " "
      incr pending $breaks
    } elseif {[regexp {[;{}\n]} $piece]} {
      set marker "\x01[dict size $strings]\x02"
      dict set strings $marker $piece
      append result $marker
      incr pending $breaks
    } else {
      append result $piece
    }
    set at [expr {$last + 1}]
  }
  if {$pending > 0} {
    append result [string repeat \n $pending]
  }
  return $result
}

# Scale from a capacitive_load_unit to pF
proc ::escan::liberty::capacitance_scale {path line_number arguments} {
  set parts [split [string map {\" "" " " ""} $arguments] ,]
  set scale [dict create ff 0.001 pf 1.0 nf 1000.0]
  set unit [string tolower [lindex $parts 1]]
  if {[llength $parts] != 2 || ![string is double -strict [lindex $parts 0]]
      || ![dict exists $scale $unit]} {
    ::escan::fail liberty "$path line $line_number: bad capacitive_load_unit ($arguments)"
  }
  return [expr {[lindex $parts 0] * [dict get $scale $unit]}]
}

proc ::escan::liberty::loaded {} {
  variable files
  return [expr {[llength $files] > 0}]
}

proc ::escan::liberty::has_cell {master} {
  variable cell
  return [expr {[info exists cell(slow,$master)] && [info exists cell(fast,$master)]}]
}

proc ::escan::liberty::corners_of {master} {
  variable cell
  set result {}
  foreach corner {slow fast} {
    if {[info exists cell($corner,$master)]} {
      lappend result $corner
    }
  }
  return $result
}

proc ::escan::liberty::cells {corner} {
  variable cell
  set result {}
  foreach key [array names cell $corner,*] {
    lappend result [string range $key [string length $corner,] end]
  }
  return [lsort $result]
}

proc ::escan::liberty::is_test_cell {master {corner slow}} {
  variable test_pins
  return [expr {[info exists test_pins($corner,$master)]
                && [llength $test_pins($corner,$master)] > 0}]
}

# Scan pins of a test cell in one corner: dict in, enable, out, or empty.
# Where no pin is marked test_scan_out, the first output of the test cell
# that is not marked inverted and whose function is not a negation is taken.
proc ::escan::liberty::corner_scan_pins {corner master} {
  variable test
  variable test_pins
  if {![is_test_cell $master $corner]} {
    return {}
  }
  set result {}
  foreach pin_name $test_pins($corner,$master) {
    if {![info exists test($corner,$master,$pin_name)]} {
      continue
    }
    switch -- $test($corner,$master,$pin_name) {
      test_scan_in {
        if {![dict exists $result in]} { dict set result in $pin_name }
      }
      test_scan_enable {
        if {![dict exists $result enable]} { dict set result enable $pin_name }
      }
      test_scan_out {
        if {![dict exists $result out]} { dict set result out $pin_name }
      }
    }
  }
  if {![dict exists $result out]} {
    foreach pin_name $test_pins($corner,$master) {
      set direction [direction_in_test $corner $master $pin_name]
      set type [expr {[info exists test($corner,$master,$pin_name)]
                      ? $test($corner,$master,$pin_name) : ""}]
      set function [expr {[info exists test($corner,$master,$pin_name,function)]
                          ? $test($corner,$master,$pin_name,function) : ""}]
      if {$direction eq "output" && $type ne "test_scan_out_inverted"
          && ![regexp {^\s*!|'\s*$} $function]} {
        dict set result out $pin_name
        break
      }
    }
  }
  if {![dict exists $result in] || ![dict exists $result enable] || ![dict exists $result out]} {
    return {}
  }
  return [dict create in [dict get $result in] enable [dict get $result enable] \
            out [dict get $result out]]
}

proc ::escan::liberty::direction_in_test {corner master pin_name} {
  variable test
  variable pin
  if {[info exists test($corner,$master,$pin_name,direction)]} {
    return $test($corner,$master,$pin_name,direction)
  }
  if {[info exists pin($corner,$master,$pin_name,direction)]} {
    return $pin($corner,$master,$pin_name,direction)
  }
  return ""
}

proc ::escan::liberty::scan_pins {master} {
  return [corner_scan_pins slow $master]
}

# Clock pin of a flop or latch: dict pin, inverted (1 for a falling-edge
# flop or an active-low latch), or empty
proc ::escan::liberty::clock_pin {master} {
  variable attr
  variable pin
  variable pins
  foreach key {clocked_on enable} {
    if {[info exists attr(slow,$master,$key)]} {
      set expression [string trim $attr(slow,$master,$key)]
      set inverted [regexp {^!|'$} $expression]
      set name [string trim $expression "!' "]
      if {[regexp {^[\w\[\]]+$} $name]} {
        return [dict create pin $name inverted $inverted]
      }
    }
  }
  if {[info exists pins(slow,$master)]} {
    foreach pin_name $pins(slow,$master) {
      if {[info exists pin(slow,$master,$pin_name,clock)]
          && $pin(slow,$master,$pin_name,clock) eq "true"} {
        return [dict create pin $pin_name inverted 0]
      }
    }
  }
  return {}
}

proc ::escan::liberty::is_clock_gate {master} {
  variable attr
  return [info exists attr(slow,$master,clock_gating_integrated_cell)]
}

# Pins of a clock-gating cell: dict clock, out, enable, test
proc ::escan::liberty::gate_pins {master} {
  variable pin
  variable pins
  set result {}
  if {![info exists pins(slow,$master)]} {
    return $result
  }
  foreach pin_name $pins(slow,$master) {
    foreach {key role} {clock_gate_clock_pin clock clock_gate_out_pin out
                        clock_gate_enable_pin enable clock_gate_test_pin test} {
      if {[info exists pin(slow,$master,$pin_name,$key)]
          && [string trim $pin(slow,$master,$pin_name,$key) \"] eq "true"} {
        dict set result $role $pin_name
      }
    }
  }
  return $result
}

# Pin attribute, taken from the bus where a bit has no group of its own
proc ::escan::liberty::pin_attribute {corner master pin_name name} {
  variable pin
  if {[info exists pin($corner,$master,$pin_name,$name)]} {
    return $pin($corner,$master,$pin_name,$name)
  }
  if {[regexp {^(.*)\[\d+\]$} $pin_name -> bus]
      && [info exists pin($corner,$master,$bus,$name)]} {
    return $pin($corner,$master,$bus,$name)
  }
  return ""
}

proc ::escan::liberty::pin_direction {master pin_name} {
  return [pin_attribute slow $master $pin_name direction]
}

proc ::escan::liberty::pin_names {master} {
  variable pins
  if {[info exists pins(slow,$master)]} {
    return $pins(slow,$master)
  }
  return {}
}

proc ::escan::liberty::max_fanout {{corner ""}} {
  variable fanout
  set result ""
  foreach name [expr {$corner eq "" ? {slow fast} : [list $corner]}] {
    if {[info exists fanout($name)] && ($result eq "" || $fanout($name) < $result)} {
      set result $fanout($name)
    }
  }
  return $result
}

# Smallest max_capacitance of an output pin in pF over the corners given
proc ::escan::liberty::max_capacitance {master pin_name {corner ""}} {
  set result ""
  foreach name [expr {$corner eq "" ? {slow fast} : [list $corner]}] {
    set value [pin_attribute $name $master $pin_name max_capacitance]
    if {$value ne ""} {
      if {$result eq "" || $value < $result} {
        set result $value
      }
    }
  }
  return $result
}

# Single-input cells that pass or invert a signal: dict kind (buffer or
# inverter), in, out; empty for anything else
proc ::escan::liberty::buffer_pins {master} {
  variable pin
  variable pins
  variable attr
  if {![info exists pins(slow,$master)]
      || [info exists attr(slow,$master,sequential)]
      || [info exists attr(slow,$master,clock_gating_integrated_cell)]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach pin_name $pins(slow,$master) {
    if {![info exists pin(slow,$master,$pin_name,direction)]} {
      continue
    }
    switch -- $pin(slow,$master,$pin_name,direction) {
      input  { lappend inputs $pin_name }
      output { lappend outputs $pin_name }
      default { return {} }
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  set in [lindex $inputs 0]
  set out [lindex $outputs 0]
  if {![info exists pin(slow,$master,$out,function)]} {
    return {}
  }
  set function [string map {" " "" "(" "" ")" ""} $pin(slow,$master,$out,function)]
  if {$function eq $in} {
    return [dict create kind buffer in $in out $out]
  }
  if {$function in [list "!$in" "$in'"]} {
    return [dict create kind inverter in $in out $out]
  }
  return {}
}

# Data, enable and output pins of a latch: dict data, enable, out
proc ::escan::liberty::latch_pins {master} {
  variable attr
  variable pin
  variable pins
  if {![info exists attr(slow,$master,sequential)]
      || $attr(slow,$master,sequential) ne "latch"} {
    return {}
  }
  set result {}
  if {[info exists attr(slow,$master,data_in)]} {
    dict set result data [string trim $attr(slow,$master,data_in) "!' "]
  }
  if {[info exists attr(slow,$master,enable)]} {
    dict set result enable [string trim $attr(slow,$master,enable) "!' "]
  }
  foreach pin_name $pins(slow,$master) {
    if {[info exists pin(slow,$master,$pin_name,direction)]
        && $pin(slow,$master,$pin_name,direction) eq "output"} {
      dict set result out $pin_name
      break
    }
  }
  return $result
}

proc ::escan::liberty::is_sequential {master} {
  variable attr
  return [info exists attr(slow,$master,sequential)]
}

# Polarity of a clock root's output: 1 where every unate input is negative
# (a NAND or AOI that synthesis made of a clock mux), 0 where every unate
# input is positive (a multiplexer), empty where the inputs disagree
proc ::escan::liberty::output_inverts {master out} {
  variable pin
  variable pins
  variable inverts
  if {[info exists inverts($master,$out)]} {
    return $inverts($master,$out)
  }
  set inverts($master,$out) 0
  if {![info exists pin(slow,$master,$out,function)] || ![info exists pins(slow,$master)]} {
    return 0
  }
  set inputs {}
  foreach pin_name $pins(slow,$master) {
    if {[pin_attribute slow $master $pin_name direction] eq "input"} {
      lappend inputs $pin_name
    }
  }
  if {$inputs eq "" || [llength $inputs] > 8} {
    return 0
  }

  # Turn the Liberty function into a Tcl expression
  set function $pin(slow,$master,$out,function)
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)}]

  # Find each input's unateness by trying every assignment
  set negative 0
  set positive 0
  foreach input $inputs {
    set rises 0
    set falls 0
    set others [lsearch -all -inline -exact -not $inputs $input]
    for {set bits 0} {$bits < (1 << [llength $others])} {incr bits} {
      array unset value
      set index 0
      foreach other $others {
        set value($other) [expr {($bits >> $index) & 1}]
        incr index
      }
      set value($input) 0
      if {[catch {expr $expression} low]} {
        return 0
      }
      set value($input) 1
      set high [expr $expression]
      if {$high > $low} {
        set rises 1
      } elseif {$high < $low} {
        set falls 1
      }
    }
    if {$rises && !$falls} {
      incr positive
    } elseif {$falls && !$rises} {
      incr negative
    }
  }
  if {$negative && !$positive} {
    set inverts($master,$out) 1
  } elseif {$negative && $positive} {
    set inverts($master,$out) ""
  }
  return $inverts($master,$out)
}
