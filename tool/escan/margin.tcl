# Hold margin by clock stages

namespace eval ::escan::margin {
  variable base 0.05
  variable stage 0.0

  # Clock path of each clock net, stages of each pair of clock nets and the
  # clock net of each lockup latch
  variable path
  variable apart
  variable latch_net
  array set path {}
  array set apart {}
  array set latch_net {}

  # Launch, stages and margin of each scan endpoint, in chain order, and the
  # hold cells that each endpoint received
  variable links {}
  variable hold_cells {}
}

proc ::escan::margin::forget {} {
  foreach name {path apart latch_net} {
    variable $name
    array unset $name
    array set $name {}
  }
  variable links {}
  variable hold_cells {}
}

proc ::escan::margin::setup {base_ns stage_ns} {
  variable base $base_ns
  variable stage $stage_ns
  variable links {}
  variable hold_cells {}
}

# Net names from NET up to the net that its tree's root drives, traced as
# for the clock key. Every net on the way keeps its own path, so each clock
# net is walked once.
proc ::escan::margin::clock_path {net} {
  variable path
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }

  # Walk up to the root or to a net already known
  set walked {}
  set seen {}
  set tail {}
  while {$net ne "NULL" && $net ne ""} {
    set name [$net getName]
    if {[info exists path($name)]} {
      set tail $path($name)
      break
    }
    if {[dict exists $seen $name]} {
      ::escan::fail state "the clock network loops through net $name"
    }
    dict set seen $name 1
    lappend walked $name
    set net [Upstream $net]
  }

  # Give each walked net its path
  for {set i [llength $walked]} {[incr i -1] >= 0} {} {
    set tail [linsert $tail 0 [lindex $walked $i]]
    set path([lindex $walked $i]) $tail
  }
  return $tail
}

# Net at the input of the buffer, inverter or clock gate that drives NET,
# or NULL where NET is driven by its tree's root
proc ::escan::margin::Upstream {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  set buffer [::escan::read::buffer_of $master]
  set gate [::escan::read::gate_of $master]
  if {$buffer ne "" && $pin eq [dict get $buffer out]} {
    set input [dict get $buffer in]
  } elseif {$gate ne "" && [dict exists $gate clock] && $pin eq [dict get $gate out]} {
    set input [dict get $gate clock]
  } else {
    return NULL
  }
  set iterm [$inst findITerm $input]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

# Clock net at the gate pin of a lockup latch, with its path known
proc ::escan::margin::latch_clock {name} {
  variable latch_net
  if {[info exists latch_net($name)]} {
    return $latch_net($name)
  }
  set inst [[::escan::block] findInst $name]
  set net ""
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [dict get [::escan::plan::latch_pins] gate]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
      clock_path [$iterm getNet]
    }
  }
  set latch_net($name) $net
  return $net
}

# Clock stages between the registers on two clock nets, the launching one
# first
proc ::escan::margin::stages {launch capture} {
  variable apart
  set key $launch\n$capture
  if {[info exists apart($key)]} {
    return $apart($key)
  }
  set from [Path $launch]
  set to [Path $capture]
  if {[llength $from] == 0 || [llength $to] == 0} {
    set apart($key) 0
    return 0
  }
  set count [expr {max([llength $from], [llength $to])}]
  set at 0
  foreach net $to {
    set shared [lsearch -exact $from $net]
    if {$shared >= 0} {
      set count [expr {max($shared, $at)}]
      break
    }
    incr at
  }
  set apart($key) $count
  return $count
}

proc ::escan::margin::Path {name} {
  variable path
  if {$name eq ""} {
    return {}
  }
  if {![info exists path($name)] && [clock_path [[::escan::block] findNet $name]] eq ""} {
    set path($name) {}
  }
  return $path($name)
}

proc ::escan::margin::of {stages} {
  variable base
  variable stage
  return [expr {$base + $stage * $stages}]
}

# Margin of the link from node A to node B of the reorder. Only a link
# from a scan cell or latch to a scan cell has stages.
proc ::escan::margin::link {a b} {
  variable base
  variable stage
  if {$stage == 0} {
    return $base
  }
  upvar #0 ::escan::reorder::node node ::escan::model::cell cell
  variable apart
  if {$node($b,kind) ne "cell"} {
    return $base
  }
  if {$node($a,kind) eq "cell"} {
    set launch $cell($node($a,cell),clock)
  } elseif {$node($a,kind) eq "latch"} {
    set launch [latch_clock $node($a,name)]
  } else {
    return $base
  }
  set capture $cell($node($b,cell),clock)
  if {![info exists apart($launch\n$capture)]} {
    stages $launch $capture
  }
  return [expr {$base + $stage * $apart($launch\n$capture)}]
}

# Find the launch, stages and margin of every scan endpoint of the chains
# as they stand
proc ::escan::margin::chain_links {} {
  upvar #0 ::escan::model::cell cell
  variable links {}
  variable hold_cells {}
  set data [dict get [::escan::plan::latch_pins] data]
  set highest 0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set launch $::escan::model::port($c,in)
    set launch_net ""
    foreach element $::escan::model::chain($c,elements) {
      lassign $element kind value
      if {$kind eq "cell"} {
        set name $cell($value,name)
        set endpoint $name/$cell($value,in)
        set net $cell($value,clock)
        set count [stages $launch_net $net]
      } else {
        set name $value
        set endpoint $name/$data
        set net [latch_clock $name]
        set count 0
      }
      dict set links $endpoint [list $launch $count]
      set highest [expr {max($highest, $count)}]
      set launch $name
      set launch_net $net
    }
    dict set links $::escan::model::port($c,out) [list $launch 0]
  }
  ::escan::log "reorder: hold margins of [dict size $links] scan links from\
    [format %.3f [of 0]] to [format %.3f [of $highest]] ns, up to $highest clock stages apart"
}

proc ::escan::margin::endpoint {name} {
  variable links
  if {![dict exists $links $name]} {
    return [of 0]
  }
  return [of [lindex [dict get $links $name] 1]]
}

proc ::escan::margin::add_hold_cell {name cell} {
  variable hold_cells
  dict lappend hold_cells $name $cell
}

# Margins for the report: the links counted by stages, and every link
# with hold cells in chain order
proc ::escan::margin::summary {} {
  variable base
  variable stage
  variable links
  variable hold_cells
  set counts {}
  set fixed {}
  dict for {endpoint entry} $links {
    lassign $entry launch count
    dict incr counts $count
    if {[dict exists $hold_cells $endpoint]} {
      lappend fixed [dict create endpoint $endpoint launch $launch stages $count \
                       margin_ns [of $count] hold_cells [dict get $hold_cells $endpoint]]
    }
  }
  set rows {}
  foreach count [lsort -integer [dict keys $counts]] {
    lappend rows [dict create stages $count links [dict get $counts $count] margin_ns [of $count]]
  }
  return [dict create base_ns $base stage_ns $stage stages $rows links $fixed]
}
