# Scan hold slack change

proc usage {} {
  puts stderr "usage: tclsh scan_hold_compare.tcl -corner NAME FIRST SECOND ... ?-reorder RESULT?\
    ?-worst N? ?-margins LIST? ?-stages LIST?"
  exit 2
}

proc fail {message} {
  puts stderr "scan_hold_compare: $message"
  exit 1
}

# Read the arguments
set corners {}
set reorder_file ""
set worst_count 20
set margins {0.05 0.10 0.15 0.20 0.25 0.30}
set stage_margins {}
for {set at 0} {$at < [llength $argv]} {incr at} {
  switch -- [lindex $argv $at] {
    -corner {
      if {$at + 3 >= [llength $argv]} {
        usage
      }
      dict set corners [lindex $argv $at+1] [lrange $argv $at+2 $at+3]
      incr at 3
    }
    -reorder { set reorder_file [lindex $argv [incr at]] }
    -worst { set worst_count [lindex $argv [incr at]] }
    -margins { set margins [lindex $argv [incr at]] }
    -stages { set stage_margins [lindex $argv [incr at]] }
    default { usage }
  }
}
if {[dict size $corners] == 0 || ![string is integer -strict $worst_count]} {
  usage
}
foreach value [concat $margins $stage_margins] {
  if {![string is double -strict $value]} {
    fail "margin \"$value\" is no number"
  }
}

# Read one listing of scan endpoints
set columns [list endpoint master slack_ns arrival_ns required_ns launch_ns capture_clock_ns startpoint \
  driver link clock_apart]
proc listing {path} {
  if {[catch {open $path r} channel]} {
    fail "$path cannot be read"
  }
  set header [split [gets $channel] \t]
  if {$header ne $::columns} {
    fail "$path has the header \"$header\", not a scan_hold_change listing"
  }
  set rows {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $::columns]} {
      fail "$path:$number has [llength $fields] fields"
    }
    set row {}
    foreach column $::columns value $fields {
      if {[string match *_ns $column] && ![string is double -strict $value]} {
        fail "$path:$number: $column \"$value\" is no number"
      }
      dict set row $column $value
    }
    dict set rows [dict get $row endpoint] $row
  }
  close $channel
  if {[dict size $rows] == 0} {
    fail "$path lists no endpoint"
  }
  return $rows
}

# Read the reorder's last shift timing. The corners must then be named as
# the reorder names them (slow and fast).
set reorder {}
if {$reorder_file ne ""} {
  if {[catch {open $reorder_file r} channel]} {
    fail "$reorder_file cannot be read"
  }
  set text [read $channel]
  close $channel
  if {[catch {lassign $text code value; dict get $value ends}] || $code != 0} {
    fail "$reorder_file is not a finished timing result of escan reorder"
  }
  foreach corner [dict keys $corners] {
    if {![dict exists $value ends "min $corner"]} {
      fail "$reorder_file has no hold timing at a corner named $corner"
    }
    dict for {name entry} [dict get $value ends "min $corner"] {
      dict set reorder $corner [string map {\\ {}} $name] [lindex $entry 0]
    }
  }
}

# Class a link by the flow's hold buffers in each view
proc flow_hold {row} {
  regexp {(^|,)hold[0-9]+:} [dict get $row link]
}
proc group_of {first second} {
  if {[flow_hold $first]} {
    return held
  }
  if {[flow_hold $second]} {
    return added
  }
  if {[string match scan_out* [dict get $second endpoint]] || [string match scan_in* [dict get $second startpoint]]} {
    return port
  }
  return bare
}

# Count the clock stages of a link as the larger side. Port links and paths
# that meet only at the clock muxes, as across a lockup latch, give "".
proc stages_of {row} {
  if {![regexp {^(\d+)/(\d+)$} [dict get $row clock_apart] -> launch capture]} {
    return ""
  }
  expr {max($launch, $capture)}
}

# Class a flop or latch link by how far apart its clock paths run
proc relation_of {row} {
  set stages [stages_of $row]
  if {$stages eq ""} {
    return ""
  }
  if {$stages == 0} {
    return leaf
  }
  return [expr {$stages <= 2 ? "near" : ($stages <= 5 ? "mid" : "far")}]
}

# Take the nearest rank of a sorted list
proc rank {values fraction} {
  lindex $values [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
}
proc summary {values} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    return [format "%6d %8s %8s %8s %8s" 0 - - - -]
  }
  format "%6d %8.4f %8.4f %8.4f %8.4f" [llength $values] [lindex $values 0] \
    [rank $values 0.01] [rank $values 0.05] [rank $values 0.5]
}

set labels {
  all "every scan endpoint"
  bare "flop and latch links, no flow hold buffer"
  port "port links, no flow hold buffer"
  held "flow hold buffers in both views"
  added "flow hold buffers in the second view only"
  added_kept "the same, less the data path's change"
  leaf "by clock paths: one leaf net"
  near "by clock paths: 1 to 2 stages apart"
  mid "by clock paths: 3 to 5 stages apart"
  far "by clock paths: 6 stages or more apart"
  first "reorder to first view, flop and latch links"
}
set base_name [expr {$reorder_file eq "" ? "first view" : "reorder's estimate"}]

# Compare each corner
foreach {corner files} $corners {
  lassign $files first_file second_file
  set first [listing $first_file]
  set second [listing $second_file]
  if {[lsort [dict keys $first]] ne [lsort [dict keys $second]]} {
    set only [lindex [lmap name [dict keys $first] { if {[dict exists $second $name]} continue; set name }] 0]
    fail "$corner: the two listings hold different endpoints (first only in $first_file: \"$only\")"
  }
  puts "scan_hold_compare: $corner corner, [dict size $first] endpoints, from the $base_name to $second_file"

  # Change of each endpoint from its base
  # Without the reorder's timing, a link that the flow padded after the
  # first view also keeps its change without its data path, which leaves
  # out the padding.
  set changes {}
  dict for {name before} $first {
    set after [dict get $second $name]
    if {$reorder_file eq ""} {
      set base [dict get $before slack_ns]
    } elseif {[dict exists $reorder $corner $name]} {
      set base [dict get $reorder $corner $name]
    } else {
      fail "$corner: $name is not in the reorder's timing"
    }
    set change [expr {[dict get $after slack_ns] - $base}]
    set data_change [expr {([dict get $after arrival_ns] - [dict get $after launch_ns])
                           - ([dict get $before arrival_ns] - [dict get $before launch_ns])}]
    set group [group_of $before $after]
    if {$reorder_file ne "" && $group in {bare added}} {
      lappend values(first) [expr {[dict get $before slack_ns] - $base}]
    }
    set kept [expr {$reorder_file eq "" && $group eq "added" ? $change - $data_change : $change}]
    set same [expr {[dict get $before link] eq [dict get $after link]
                    && [dict get $before driver] eq [dict get $after driver]}]
    set stages [stages_of $before]
    dict set changes $name [dict create base $base change $change kept $kept group $group same $same \
      stages [expr {$stages eq "" ? 0 : $stages}]]
    lappend values(all) $change
    lappend values($group) $change
    if {$group eq "added"} {
      lappend values(added_kept) $kept
    }
    set relation [relation_of $before]
    if {$relation ne ""} {
      lappend values($relation) $kept
    }
  }

  # Print the distribution by group
  puts [format "%-48s %6s %8s %8s %8s %8s" group links worst p1 p5 median]
  foreach {key label} $labels {
    if {![info exists values($key)]} {
      if {$key eq "first"} {
        continue
      }
      set values($key) {}
    }
    puts [format "%-48s %s" $label [summary $values($key)]]
  }
  puts "by clock paths, each flop and latch link counts its change as kept"
  set changed [llength [lmap {name entry} $changes { if {[dict get $entry same]} continue; set name }]]
  puts "links whose cells differ between the views: $changed"
  puts [format "worst slack: %.4f in the %s, %.4f in the second view" \
          [tcl::mathfunc::min {*}[lmap {name entry} $changes { dict get $entry base }]] $base_name \
          [tcl::mathfunc::min {*}[lmap {name row} $second { dict get $row slack_ns }]]]

  # Print the worst endpoints
  set order [lsort -real -index 1 [lmap {name entry} $changes { list $name [dict get $entry change] }]]
  puts [format "worst %d endpoints at the %s corner" $worst_count $corner]
  puts [format "%8s %8s %8s  %-6s %-7s %-5s %s" change base second group cells apart endpoint]
  foreach pair [lrange $order 0 [expr {$worst_count - 1}]] {
    lassign $pair name change
    set after [dict get $second $name]
    set entry [dict get $changes $name]
    puts [format "%8.4f %8.4f %8.4f  %-6s %-7s %-5s %s (%s) from %s" $change [dict get $entry base] \
            [dict get $after slack_ns] [dict get $entry group] \
            [expr {[dict get $entry same] ? "same" : "changed"}] [dict get $after clock_apart] \
            $name [dict get $after master] [dict get $after startpoint]]
    set link [dict get $after link]
    puts "         link: [expr {$link eq {} ? {wire only} : [string map {, {, }} $link]}]"
  }
  set results($corner) $changes
  unset values
}

# Predict sign-off for each margin
# A link below its margin in its base at either corner is taken as raised
# to that margin at each corner, and keeps its change. With -stages, the
# margin of a link grows by each figure for every clock stage apart, and
# port links and links across the clock muxes count no stage.
puts "margins, with the links below them in the $base_name and the predicted sign-off misses"
set corner_columns [join [lmap corner [dict keys $corners] { format %8s $corner }] { }]
if {[llength $stage_margins] == 0} {
  puts [format "%8s %8s %s" margin padded $corner_columns]
} else {
  puts [format "%8s %8s %8s %s" margin stage padded $corner_columns]
}
set names [dict keys $results([lindex [dict keys $corners] 0])]
foreach margin $margins {
  foreach stage [expr {[llength $stage_margins] == 0 ? 0 : $stage_margins}] {
    set padded 0
    foreach name $names {
      set low 0
      foreach corner [dict keys $corners] {
        set entry [dict get $results($corner) $name]
        if {[dict get $entry base] < $margin + $stage * [dict get $entry stages]} {
          set low 1
        }
      }
      incr padded $low
    }
    set misses {}
    foreach corner [dict keys $corners] {
      set count 0
      dict for {name entry} $results($corner) {
        set link_margin [expr {$margin + $stage * [dict get $entry stages]}]
        if {max([dict get $entry base], $link_margin) + [dict get $entry kept] < 0} {
          incr count
        }
      }
      lappend misses [format %8d $count]
    }
    if {[llength $stage_margins] == 0} {
      puts [format "%8.3f %8d %s" $margin $padded [join $misses { }]]
    } else {
      puts [format "%8.3f %8.3f %8d %s" $margin $stage $padded [join $misses { }]]
    }
  }
}
