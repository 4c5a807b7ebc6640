# Database reader

namespace eval ::escan::model {}

namespace eval ::escan::read {
  # Per-master caches, filled from Liberty on first use
  variable master_scan
  variable master_clock
  variable master_buffer
  variable master_gate
  # Clock trace of each net already seen: {root parity gate}
  variable net_trace
  variable need_placement 1
}

proc ::escan::read::clear_model {} {
  namespace delete ::escan::model
  namespace eval ::escan::model {
    variable cells 0
    variable chains 0
    variable max_length 0
    variable units 0
    variable open {}
    variable splits {}
    variable cell
    variable port
    variable segment
    variable unit
    variable chain
    variable id
    variable runtime
    variable clone
    variable retired
    array set cell {}
    array set port {}
    array set segment {}
    array set unit {}
    array set chain {}
    array set id {}
    array set runtime {}
    array set clone {}
    array set retired {}
  }
}

proc ::escan::read::clear_caches {} {
  foreach name {master_scan master_clock master_buffer master_gate net_trace} {
    variable $name
    array unset $name
    array set $name {}
  }
}

proc ::escan::read::microns {value} {
  return [expr {double($value) / $::escan::model::dbu}]
}

proc ::escan::read::box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc ::escan::read::port_xy {bterm} {
  variable need_placement
  foreach bpin [$bterm getBPins] {
    return [box_centre [$bpin getBBox]]
  }
  if {!$need_placement} {
    return {0.0 0.0}
  }
  ::escan::fail state "port [$bterm getName] has no placed pin"
}

# Kind of a master for tracing: scan, buffer, inverter, gate or other
proc ::escan::read::buffer_of {master} {
  variable master_buffer
  if {![info exists master_buffer($master)]} {
    set master_buffer($master) [::escan::liberty::buffer_pins $master]
  }
  return $master_buffer($master)
}

proc ::escan::read::gate_of {master} {
  variable master_gate
  if {![info exists master_gate($master)]} {
    if {[::escan::liberty::is_clock_gate $master]} {
      set master_gate($master) [::escan::liberty::gate_pins $master]
    } else {
      set master_gate($master) {}
    }
  }
  return $master_gate($master)
}

# Scan pins of a master, or empty for a non-scan master. A master is a
# scan master only with a test cell in both corners. One that has a test
# cell in one corner and is missing from the other is a Liberty error.
proc ::escan::read::scan_of {master} {
  variable master_scan
  variable master_clock
  if {[info exists master_scan($master)]} {
    return $master_scan($master)
  }
  set slow [::escan::liberty::corner_scan_pins slow $master]
  set fast [::escan::liberty::corner_scan_pins fast $master]
  if {$slow eq "" || $fast eq ""} {
    set master_scan($master) {}
    if {$slow eq "" && $fast eq ""} {
      return {}
    }
    set corner [expr {$slow eq "" ? "slow" : "fast"}]
    if {$corner ni [::escan::liberty::corners_of $master]} {
      ::escan::fail liberty "scan master $master is missing from the $corner Liberty"
    }
    ::escan::log "$master has no test cell in the $corner Liberty, so its instances are no scan cells"
    return {}
  }
  if {$slow ne $fast} {
    ::escan::fail liberty "scan master $master has different scan pins in the two corners"
  }
  set clock [::escan::liberty::clock_pin $master]
  if {$clock eq ""} {
    ::escan::fail liberty "scan master $master has no clock pin"
  }
  set master_clock($master) $clock
  set master_scan($master) $slow
  return $slow
}

# Trace a clock net back to its root through buffers, inverters and
# clock-gating cells. The result is {root parity gate}, with the gate
# nearest to the net. Every net is traced once.
proc ::escan::read::trace_clock {net} {
  variable net_trace
  if {[info exists net_trace($net)]} {
    if {$net_trace($net) eq "busy"} {
      ::escan::fail state "the clock network loops through net [$net getName]"
    }
    return $net_trace($net)
  }
  set net_trace($net) busy

  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set buffer [buffer_of $master]
    set gate [gate_of $master]
    if {$buffer ne "" && [[$driver getMTerm] getName] eq [dict get $buffer out]} {
      set result [trace_through $inst [dict get $buffer in]]
      if {[dict get $buffer kind] eq "inverter"} {
        lset result 1 [expr {1 - [lindex $result 1]}]
      }
    } elseif {$gate ne "" && [dict exists $gate clock]
              && [[$driver getMTerm] getName] eq [dict get $gate out]} {
      set result [trace_through $inst [dict get $gate clock]]
      lset result 2 [$inst getName]
    } else {
      check_root_polarity $inst $master [[$driver getMTerm] getName]
      set inverts [::escan::liberty::output_inverts $master [[$driver getMTerm] getName]]
      if {$inverts eq ""} {
        ::escan::log "clock root [$inst getName] ($master) has inputs of both polarities, so it is taken as non-inverting"
        set inverts 0
      }
      set result [list [$inst getName] $inverts ""]
    }
  } else {
    set result [list [$net getName] 0 ""]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set result [list [$bterm getName] 0 ""]
        break
      }
    }
  }
  set net_trace($net) $result
  return $result
}

# Refuse a clock root that passes none of its sources with one polarity,
# trying its Liberty function on every value of the sources. The clock of
# a multiplexer is unate and its select binate, so a root whose every
# source is binate (a multiplexer of a clock and its inversion) gives its
# scan cells an edge that depends on the select.
proc ::escan::read::check_root_polarity {inst master out} {
  set function [::escan::liberty::pin_attribute slow $master $out function]
  if {$function eq ""} {
    return
  }
  set inputs {}
  foreach pin_name [::escan::liberty::pin_names $master] {
    if {[::escan::liberty::pin_direction $master $pin_name] eq "input"} {
      lappend inputs $pin_name
    }
  }

  # Skip a sequential output, whose function names internal state
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$name ni $inputs} {
      return
    }
  }

  # Find the source of every input
  set sources {}
  set pin_source {}
  foreach pin_name $inputs {
    lassign [signal_source $inst $pin_name] source parity
    if {[lindex $source 0] ne "const" && $source ni $sources} {
      lappend sources $source
    }
    lappend pin_source $pin_name $source $parity
  }
  set count [llength $sources]
  if {$count == 0 || $count > 8} {
    return
  }

  # Evaluate the function on every value of the sources
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)}]
  set outputs {}
  for {set bits 0} {$bits < (1 << $count)} {incr bits} {
    array unset value
    foreach {pin_name source parity} $pin_source {
      if {[lindex $source 0] eq "const"} {
        set value($pin_name) [lindex $source 1]
      } else {
        set value($pin_name) [expr {(($bits >> [lsearch -exact $sources $source]) & 1) ^ $parity}]
      }
    }
    if {[catch {expr $expression} output]} {
      return
    }
    lappend outputs [expr {$output ? 1 : 0}]
  }

  # Find the sources that the output follows in both polarities
  set unate 0
  set binate {}
  for {set index 0} {$index < $count} {incr index} {
    set rises 0
    set falls 0
    for {set bits 0} {$bits < (1 << $count)} {incr bits} {
      if {($bits >> $index) & 1} {
        continue
      }
      set low [lindex $outputs $bits]
      set high [lindex $outputs [expr {$bits | (1 << $index)}]]
      if {$high > $low} {
        set rises 1
      } elseif {$high < $low} {
        set falls 1
      }
    }
    if {$rises && $falls} {
      lappend binate [lindex $sources $index 1]
    } elseif {$rises || $falls} {
      incr unate
    }
  }
  if {$unate == 0 && [llength $binate] > 0} {
    ::escan::fail state "clock root [$inst getName] ($master) takes [join $binate { and }] in both\
      polarities and passes no input with a fixed polarity, so the edge of the scan cells behind\
      it is not known"
  }
}

# Source of an input pin, seen back through buffers, inverters and the
# clock pins of clock-gating cells: {{KIND NAME} PARITY}, with KIND port,
# pin, net, open or const (NAME then being the constant's value)
proc ::escan::read::signal_source {inst pin_name} {
  set parity 0
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return [list [list open [$inst getName]/$pin_name] $parity]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list [list port [$bterm getName]] $parity]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [list [list net [$net getName]] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$driver getMTerm] getName]
    set function [string trim [::escan::liberty::pin_attribute slow $master $pin_name function] "\" "]
    if {$function in {0 1}} {
      return [list [list const $function] 0]
    }
    set buffer [buffer_of $master]
    set gate [gate_of $master]
    if {$buffer ne "" && $pin_name eq [dict get $buffer out]} {
      if {[dict get $buffer kind] eq "inverter"} {
        set parity [expr {1 - $parity}]
      }
      set net [[$inst findITerm [dict get $buffer in]] getNet]
    } elseif {$gate ne "" && [dict exists $gate clock] && $pin_name eq [dict get $gate out]} {
      set net [[$inst findITerm [dict get $gate clock]] getNet]
    } else {
      return [list [list pin [$inst getName]/$pin_name] $parity]
    }
  }
  return [list [list net [$net getName]] $parity]
}

proc ::escan::read::trace_through {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list [$inst getName] 0 ""]
  }
  return [trace_clock [$iterm getNet]]
}

# Rectilinear minimum spanning tree of a point list (Prim, Manhattan). Each
# edge is an L from the tree side, horizontal first.
proc ::escan::read::spanning_tree {points} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  lassign [lindex $points 0] x0 y0
  if {$count == 1} {
    return [list [list $x0 $y0 $x0 $y0]]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set best {}
  set parent {}
  set inside {}
  for {set i 0} {$i < $count} {incr i} {
    lappend best [expr {abs([lindex $xs $i] - $x0) + abs([lindex $ys $i] - $y0)}]
    lappend parent 0
    lappend inside 0
  }
  lset inside 0 1
  set segments {}
  for {set step 1} {$step < $count} {incr step} {
    set next -1
    set next_distance 0
    for {set i 1} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < $next_distance)} {
        set next $i
        set next_distance [lindex $best $i]
      }
    }
    lset inside $next 1
    set from [lindex $parent $next]
    set x1 [lindex $xs $from]
    set y1 [lindex $ys $from]
    set x2 [lindex $xs $next]
    set y2 [lindex $ys $next]
    if {$x1 != $x2} {
      lappend segments [list $x1 $y1 $x2 $y1]
    }
    if {$y1 != $y2} {
      lappend segments [list $x2 $y1 $x2 $y2]
    }
    for {set i 1} {$i < $count} {incr i} {
      if {![lindex $inside $i]} {
        set distance [expr {abs([lindex $xs $i] - $x2) + abs([lindex $ys $i] - $y2)}]
        if {$distance < [lindex $best $i]} {
          lset best $i $distance
          lset parent $i $next
        }
      }
    }
  }
  if {[llength $segments] == 0} {
    return [list [list $x0 $y0 $x0 $y0]]
  }
  return $segments
}

# Driver of a scan-data net, seen back through buffers: {cell ID}, {port
# NAME} or empty
proc ::escan::read::scan_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists ::escan::model::id($name)]} {
      set id $::escan::model::id($name)
      if {[[$driver getMTerm] getName] eq $::escan::model::cell($id,out)} {
        return [list cell $id]
      }
      return {}
    }
    set buffer [buffer_of [[$inst getMaster] getName]]
    if {$buffer eq "" || [dict get $buffer kind] ne "buffer"} {
      return {}
    }
    set iterm [$inst findITerm [dict get $buffer in]]
    set net [$iterm getNet]
  }
  return {}
}

# First scan-data load of a net, seen forward through buffers: {cell ID},
# {port NAME} or empty
proc ::escan::read::scan_load {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] in $::escan::model::scan_out_ports} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      if {[info exists ::escan::model::id($name)]} {
        if {$pin eq $::escan::model::cell($::escan::model::id($name),in)} {
          return [list cell $::escan::model::id($name)]
        }
        continue
      }
      set buffer [buffer_of [[$inst getMaster] getName]]
      if {$buffer ne "" && [dict get $buffer kind] eq "buffer" && $pin eq [dict get $buffer in]} {
        lappend queue [[$inst findITerm [dict get $buffer out]] getNet]
      }
    }
  }
  return {}
}

proc ::escan::read::link_text {link direction} {
  if {$link eq ""} {
    return ""
  }
  lassign $link kind value
  if {$kind eq "cell"} {
    return $value
  }
  return "$direction:$value"
}

# Resolve a port name of the specification
proc ::escan::read::find_port {block name role} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    ::escan::fail name "$role port '$name' is not a port of [$block getName]"
  }
  return $bterm
}

proc ::escan::read::port_exists {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [expr {$bterm ne "NULL" && $bterm ne ""}]
}

# Refuse a design linked with its module nets. The edits connect flat nets
# only, and the module nets would no longer match them. A flat link keeps
# the module instances without module nets, so the pins decide.
proc ::escan::read::require_flat {block command} {
  if {[llength [$block getModInsts]] == 0} {
    return
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getModNet]
      if {$net ne "NULL" && $net ne ""} {
        ::escan::fail state "$command edits flat nets only, but [$block getName] is linked with its\
          module nets ([$inst getName]/[[$iterm getMTerm] getName] is on module net [$net getName]);\
          link it flat, without link_design -hier"
      }
    }
  }
}

# Fill ::escan::model from the open database. COMMAND is the command that
# reads it. Stitch also checks that the chains are not built yet, and check
# reads designs that are not placed.
proc ::escan::read::model {spec command} {
  variable need_placement [expr {$command ne "check"}]
  clear_model
  clear_caches
  ::escan::margin::forget
  set block [::escan::block]
  set db [ord::get_db]
  if {$command ne "check"} {
    require_flat $block $command
  }

  set ::escan::model::design [$block getName]
  set ::escan::model::dbu [$block getDbUnitsPerMicron]
  set ::escan::model::spec $spec
  set ::escan::model::chains [dict get $spec chains]
  set ::escan::model::max_length [dict get $spec max_length]
  foreach key {scan_enable test_mode test_clock lockup_cell tie_high_cell tie_high_pin hold_cells} {
    set ::escan::model::$key [dict get $spec $key]
  }
  set ::escan::model::max_fanout [::escan::liberty::max_fanout]

  # Check the masters that the tool adds
  set added [concat [list [dict get $spec lockup_cell] [dict get $spec tie_high_cell]] \
               [dict get $spec hold_cells]]
  foreach master $added {
    foreach corner {slow fast} {
      if {$corner ni [::escan::liberty::corners_of $master]} {
        ::escan::fail liberty "master $master is missing from the $corner Liberty"
      }
    }
    if {[$db findMaster $master] eq "NULL"} {
      ::escan::fail spec "master $master has no LEF view in the database"
    }
  }
  if {[::escan::liberty::latch_pins [dict get $spec lockup_cell]] eq ""} {
    ::escan::fail spec "lockup cell [dict get $spec lockup_cell] is not a latch in Liberty"
  }
  set tie_master [dict get $spec tie_high_cell]
  set tie_pin [dict get $spec tie_high_pin]
  if {[::escan::liberty::pin_direction $tie_master $tie_pin] ne "output"} {
    ::escan::fail spec "tie cell $tie_master has no output pin $tie_pin"
  }

  # Resolve the scan ports
  set chains [dict get $spec chains]
  set in_ports [::escan::spec::port_list [dict get $spec scan_in] $chains ::escan::read::port_exists]
  set out_ports [::escan::spec::port_list [dict get $spec scan_out] $chains ::escan::read::port_exists]
  set ::escan::model::scan_in_ports $in_ports
  set ::escan::model::scan_out_ports $out_ports
  set seen_ports {}
  for {set c 0} {$c < $chains} {incr c} {
    foreach side {in out} name [list [lindex $in_ports $c] [lindex $out_ports $c]] {
      set bterm [find_port $block $name "scan-$side"]
      set direction [$bterm getIoType]
      if {$side eq "in" && $direction ni {INPUT INOUT}} {
        ::escan::fail spec "scan-in port $name is not an input"
      }
      if {$side eq "out" && $direction ni {OUTPUT INOUT}} {
        ::escan::fail spec "scan-out port $name is not an output"
      }
      if {[dict exists $seen_ports $name]} {
        ::escan::fail spec "port $name is named twice in scan_ports"
      }
      dict set seen_ports $name 1
      set ::escan::model::port($c,$side) $name
      set ::escan::model::port($c,${side}_xy) [port_xy $bterm]
    }
  }
  foreach key {scan_enable test_mode test_clock} {
    set name [dict get $spec $key]
    if {$name ne ""} {
      find_port $block $name [string map {_ -} $key]
    }
  }

  # Collect the scan cells
  set scan_insts {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pins [scan_of $master]
    if {$pins eq ""} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    lappend scan_insts $inst
  }
  if {[llength $scan_insts] == 0} {
    ::escan::fail state "[$block getName] has no scan cell"
  }
  if {$need_placement && [llength $unplaced] > 0} {
    ::escan::fail state "[llength $unplaced] scan cells are not placed, [lindex $unplaced 0] among them"
  }

  # Read each scan cell
  variable master_clock
  set out_nets {}
  set i 0
  foreach inst $scan_insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins [scan_of $master]
    set ::escan::model::id($name) $i
    set ::escan::model::cell($i,name) $name
    set ::escan::model::cell($i,master) $master
    foreach key {in enable out} {
      set ::escan::model::cell($i,$key) [dict get $pins $key]
    }
    set ::escan::model::cell($i,clock_pin) [dict get $master_clock($master) pin]
    set ::escan::model::cell($i,in_xy) [box_centre [[$inst findITerm [dict get $pins in]] getBBox]]
    set out_iterm [$inst findITerm [dict get $pins out]]
    set ::escan::model::cell($i,out_xy) [box_centre [$out_iterm getBBox]]
    set ::escan::model::cell($i,dont_touch) [expr {[$inst isDoNotTouch] ? 1 : 0}]
    set ::escan::model::cell($i,excluded) 0
    set ::escan::model::cell($i,reason) ""
    set ::escan::model::cell($i,segment) ""
    set ::escan::model::cell($i,pinned_prev) ""
    set ::escan::model::cell($i,pinned_next) ""

    # Trace the clock
    set clock_iterm [$inst findITerm $::escan::model::cell($i,clock_pin)]
    if {$clock_iterm eq "NULL"} {
      set ::escan::model::cell($i,clock_xy) $::escan::model::cell($i,in_xy)
    } else {
      set ::escan::model::cell($i,clock_xy) [box_centre [$clock_iterm getBBox]]
    }
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      set ::escan::model::cell($i,clock) ""
      set ::escan::model::cell($i,clock_path) {}
      set trace [list "" 0 ""]
    } else {
      set ::escan::model::cell($i,clock) [[$clock_iterm getNet] getName]
      set trace [trace_clock [$clock_iterm getNet]]
      set ::escan::model::cell($i,clock_path) [::escan::margin::clock_path [$clock_iterm getNet]]
    }
    lassign $trace root parity gate
    set parity [expr {$parity ^ [dict get $master_clock($master) inverted]}]
    set edge [expr {$parity ? "fall" : "rise"}]
    set ::escan::model::cell($i,root) $root
    set ::escan::model::cell($i,edge) $edge
    set ::escan::model::cell($i,key) "${root}_$edge"
    set ::escan::model::cell($i,gate) $gate

    # Build the scan-out net tree
    set net [$out_iterm getNet]
    lappend out_nets $net
    if {$net eq "NULL"} {
      set ::escan::model::cell($i,tree) [spanning_tree [list $::escan::model::cell($i,out_xy)]]
      set ::escan::model::cell($i,fanout) 0
    } else {
      set points [list $::escan::model::cell($i,out_xy)]
      set loads 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $out_iterm} {
          continue
        }
        if {[$iterm isInputSignal]} {
          incr loads
        }
        lappend points [box_centre [$iterm getBBox]]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr loads
        }
        lappend points [port_xy $bterm]
      }
      set ::escan::model::cell($i,tree) [spanning_tree $points]
      set ::escan::model::cell($i,fanout) $loads
    }
    incr i
  }
  set ::escan::model::cells $i

  # Resolve the segments
  set names {}
  for {set i 0} {$i < $::escan::model::cells} {incr i} {
    lappend names $::escan::model::cell($i,name)
  }
  set ::escan::model::segments {}
  dict for {segment elements} [dict get $spec segments] {
    set ids {}
    foreach element $elements {
      set matched {}
      if {[::escan::spec::is_pattern $element]} {
        foreach name $names {
          if {[::escan::spec::matches $element $name]} {
            lappend matched $name
          }
        }
        set matched [::escan::spec::order $matched]
      } else {
        foreach name [list $element [string map {[ \\[ ] \\]} $element]] {
          if {[info exists ::escan::model::id($name)]} {
            set matched [list $name]
            break
          }
        }
      }
      if {[llength $matched] == 0} {
        if {[any_instance_matches $block $element]} {
          ::escan::fail segment "segment $segment element '$element' names no scan cell, only non-scan cells"
        }
        ::escan::fail name "segment $segment element '$element' matches nothing"
      }
      foreach name $matched {
        set id $::escan::model::id($name)
        if {$id in $ids} {
          ::escan::fail segment "segment $segment names cell $name twice"
        }
        if {$::escan::model::cell($id,segment) ne ""} {
          ::escan::fail segment "cell $name is in segments $::escan::model::cell($id,segment) and $segment"
        }
        lappend ids $id
      }
    }
    foreach id $ids {
      set ::escan::model::cell($id,segment) $segment
    }
    set ::escan::model::segment($segment) $ids
    lappend ::escan::model::segments $segment
  }

  # Apply the exclusions of the specification
  foreach item [dict get $spec excludes] {
    lassign $item pattern reason
    set count 0
    foreach name $names {
      if {[::escan::spec::matches $pattern $name]} {
        set id $::escan::model::id($name)
        incr count
        if {!$::escan::model::cell($id,excluded)} {
          set ::escan::model::cell($id,excluded) 1
          set ::escan::model::cell($id,reason) $reason
        }
      }
    }
    if {$count == 0} {
      ::escan::fail name "exclude pattern '$pattern' matches no scan cell"
    }
  }

  # Pin the links of dont-touch cells and exclude the cells that cannot move
  for {set i 0} {$i < $::escan::model::cells} {incr i} {
    set inst [lindex $scan_insts $i]
    set in_net [[$inst findITerm $::escan::model::cell($i,in)] getNet]
    set enable_net [[$inst findITerm $::escan::model::cell($i,enable)] getNet]
    set out_net [lindex $out_nets $i]
    if {$::escan::model::cell($i,dont_touch)} {
      set previous [expr {$in_net eq "NULL" ? "" : [scan_driver $in_net]}]
      if {$previous ne "" && ([lindex $previous 0] eq "cell"
                              || [lindex $previous 1] in $in_ports)} {
        set ::escan::model::cell($i,pinned_prev) [link_text $previous in]
        set next [expr {$out_net eq "NULL" ? "" : [scan_load $out_net]}]
        set ::escan::model::cell($i,pinned_next) [link_text $next out]
      } elseif {!$::escan::model::cell($i,excluded)} {
        set ::escan::model::cell($i,excluded) 1
        set ::escan::model::cell($i,reason) "dont-touch"
      }
      continue
    }
    if {$out_net ne "NULL" && [$out_net isDoNotTouch]} {
      set port ""
      foreach bterm [$out_net getBTerms] {
        if {[$bterm getName] in $out_ports} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        set ::escan::model::cell($i,pinned_next) "out:$port"
      } elseif {!$::escan::model::cell($i,excluded)} {
        set ::escan::model::cell($i,excluded) 1
        set ::escan::model::cell($i,reason) "dont-touch scan-out net"
      }
    }
    foreach net [list $in_net $enable_net] what {scan-data scan-enable} {
      if {$net ne "NULL" && [$net isDoNotTouch] && !$::escan::model::cell($i,excluded)} {
        set ::escan::model::cell($i,excluded) 1
        set ::escan::model::cell($i,reason) "dont-touch $what net"
      }
    }
  }

  # Keep segments free of excluded cells
  foreach segment $::escan::model::segments {
    foreach id $::escan::model::segment($segment) {
      if {$::escan::model::cell($id,excluded)} {
        ::escan::fail segment "segment $segment holds cell $::escan::model::cell($id,name), which is excluded ($::escan::model::cell($id,reason))"
      }
    }
  }

  # List the gating groups
  set gates {}
  for {set i 0} {$i < $::escan::model::cells} {incr i} {
    set gate $::escan::model::cell($i,gate)
    if {$gate ne "" && !$::escan::model::cell($i,excluded)} {
      dict set gates $gate 1
    }
  }
  set ::escan::model::gates [dict keys $gates]

  if {$command eq "stitch"} {
    check_unstitched $block $in_ports $out_ports
    ::escan::clone::divide $spec
  }
}

proc ::escan::read::any_instance_matches {block element} {
  if {![::escan::spec::is_pattern $element]} {
    foreach name [list $element [string map {[ \\[ ] \\]} $element]] {
      if {[$block findInst $name] ne "NULL"} {
        return 1
      }
    }
    return 0
  }
  foreach inst [$block getInsts] {
    if {[::escan::spec::matches $element [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Stitch needs free scan ports. A scan-in port may drive only the scan-data
# pins of dont-touch cells, whose links are kept.
proc ::escan::read::check_unstitched {block in_ports out_ports} {
  foreach name $in_ports {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pinned 0
    set load [scan_load $net]
    if {$load ne "" && [lindex $load 0] eq "cell"} {
      set id [lindex $load 1]
      if {!$::escan::model::cell($id,dont_touch)} {
        ::escan::fail state "scan-in port $name already drives the scan-data pin of $::escan::model::cell($id,name)"
      }
      set pinned 1
    }
    if {[$net isDoNotTouch] && !$pinned} {
      ::escan::fail state "scan-in port $name is on dont-touch net [$net getName]"
    }
  }
  foreach name $out_ports {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set pinned 0
    for {set i 0} {$i < $::escan::model::cells} {incr i} {
      if {$::escan::model::cell($i,pinned_next) eq "out:$name"} {
        set pinned 1
      }
    }
    if {!$pinned} {
      ::escan::fail state "scan-out port $name is on dont-touch net [$net getName]"
    }
  }
  set enable [$block findBTerm $::escan::model::scan_enable]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    ::escan::fail state "scan-enable port $::escan::model::scan_enable is on dont-touch net [$net getName]"
  }
}
