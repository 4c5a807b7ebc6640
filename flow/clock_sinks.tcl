# Clock sinks on long tree wires
#
# The tree builder leaves a few registers on an upper level of the tree,
# hundreds of microns from the buffer that drives them: one register of
# the router sat 417 um from its level-7 buffer, and sign-off's clock slew
# check read its clock pin at 228 ps at the typical corner, against its
# limit of 150 ps (runs/router/rebuild.rst, section Clock sinks).
#
# Each register clock pin whose estimated slew at the flow's slow corner is
# over the threshold moves to the nearest leaf net of the same tree (the
# same root net above the tree's buffers, so never across a clock gate)
# that has fewer loads than the fanout limit. Its clock then arrives with
# its neighbours', from a short wire. Where no such leaf stands within
# max_distance, the pin gets a buffer of its own beside it instead.
#
# The threshold is the limit of 150 ps taken to the slow corner (1.34 times
# the typical slew on these pins) and then to the placement estimate, which
# read up to 1.8 times below the extracted slew on them: 150 * 1.34 / 1.8,
# about 0.11 ns, rounded down to 0.10 ns.
#
# Run it once the tree is built and before anything reads the registers'
# clock arrivals (the reorder's shift hold, timing repair).

# Driver terminal of a net, or NULL
proc clock_sink_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root net of a clock tree: up through buffers to the first net that a cell
# other than a buffer drives (the clock port's mux, a clock gate) or that
# nothing drives
proc clock_sink_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_sink_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  error "clock_sink_root: no root above [$net getName] within 64 buffers"
}

proc clock_sink_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc repair_clock_sinks {max_slew max_fanout max_distance buffer_cell} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaf nets: driven by a buffer, loading register clock pins only
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
  }
  set leaves {}
  set seen {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [clock_sink_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      incr loads
      if {![dict exists $register_pins $iterm]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves [list $net [[$driver getInst] getLocation] $loads [clock_sink_root $net]]
    }
  }

  # Register clock pins over the threshold, worst first
  set listed {}
  foreach pin [all_registers -clock_pins] {
    # Macros keep their own clock pins: the SRAMs' read well under the limit
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $max_slew} {
      lappend listed [list $slew [get_full_name $pin]]
    }
  }

  # Choose a leaf for each pin first, then edit: buffers through the
  # resizer, moves through the database, and estimate again once after both
  set moves {}
  set buffers {}
  foreach entry [lsort -real -decreasing -index 0 $listed] {
    lassign $entry slew name
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set root [clock_sink_root $net]
    set location [[$iterm getInst] getLocation]
    set best -1
    set best_distance [expr {$max_distance * $dbu}]
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      lassign [lindex $leaves $i] leaf_net leaf_location loads leaf_root
      if {$leaf_net eq $net || $leaf_root ne $root || $loads >= $max_fanout} {
        continue
      }
      set distance [clock_sink_distance $location $leaf_location]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      lassign [lindex $leaves $best] leaf_net leaf_location loads leaf_root
      lset leaves $best 2 [expr {$loads + 1}]
      lappend moves [list $iterm $net $leaf_net $name $slew [expr {$best_distance / double($dbu)}]]
    } else {
      lappend buffers [list $name $slew [expr {[lindex $location 0] / double($dbu)}] \
        [expr {[lindex $location 1] / double($dbu)}]]
    }
  }
  set buffered 0
  foreach entry $buffers {
    lassign $entry name slew x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name clock_sink_buffer_$buffered -net_name clock_sink_net_$buffered
    puts [format "repair_clock_sinks: %s %.3f ns, no leaf within %s um, buffered at (%.1f, %.1f)" \
      $name $slew $max_distance $x $y]
    incr buffered
  }
  set moved 0
  foreach entry $moves {
    lassign $entry iterm net leaf_net name slew distance
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "repair_clock_sinks: %s %.3f ns, moved from %s to %s (%.1f um away)" \
      $name $slew [$net getName] [$leaf_net getName] $distance]
    incr moved
  }
  puts "repair_clock_sinks: [llength $listed] register clock pins over $max_slew ns,\
    $moved moved to a leaf, $buffered buffered"
  if {$buffered > 0} {
    detailed_placement
  }
  estimate_parasitics -placement
  return [llength $listed]
}
