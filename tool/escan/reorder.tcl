# Reorder command

namespace eval ::escan::reorder {
  # Hold shortfall is priced as wire: 0.1 ns short costs as much as 10 um
  variable hold_um_per_ns 100.0
  variable near_blocks 24
  variable candidates 12
  variable passes 8
  variable rounds 4
  variable visits 20
  variable hold_rounds 4
  variable epsilon 1e-6

  # Linked nodes of the chains, their blocks and clock sections
  variable node
  variable nodes 0
  variable head
  variable block
  variable blocks 0
  variable section
  variable length
  variable limits
  variable price
  variable margin 0.05
  variable inner_order on
  variable moves {}
  variable batches {}
  variable libraries {}
  variable endpoint
  variable work ""
  variable calls 0
  variable request {}
}

proc ::escan::reorder::run {args} {
  set start [::escan::now]
  set times {}

  # Read and check every input
  set step [::escan::now]
  set options [::escan::parse_options reorder $args]
  if {![dict exists $options -shift_sdc]} {
    ::escan::fail option "reorder needs -shift_sdc to time the shift mode"
  }
  variable margin [dict get $options -hold_margin]
  ::escan::margin::setup $margin [dict get $options -hold_margin_stage]
  variable inner_order [dict get $options -inner_order]
  variable libraries [dict create slow [dict get $options -slow_liberty] \
                        fast [dict get $options -fast_liberty]]
  set spec [::escan::spec::read [dict get $options -spec]]
  dict set times spec [::escan::seconds_since $step]

  set step [::escan::now]
  ::escan::log "reorder: reading Liberty"
  ::escan::liberty::load [dict get $options -slow_liberty] [dict get $options -fast_liberty]
  dict set times liberty [::escan::seconds_since $step]

  set step [::escan::now]
  ::escan::read::model $spec reorder
  set scandef [ReadScandef [dict get $options -scandef]]
  Trace $spec $scandef
  dict set times read [::escan::seconds_since $step]
  ::escan::log "reorder: read $::escan::model::cells scan cells of $::escan::model::design\
    in [format %.2f [dict get $times read]] s"

  set out [dict get $options -out]
  ::escan::make_out_dir $out
  set files [dict create \
    scandef [file join $out reorder.scandef] \
    changes [file join $out reorder.changes.tcl] \
    report [file join $out reorder.rpt] \
    json [file join $out reorder.json]]
  foreach path [dict values $files] {
    file delete -force $path
  }

  set step [::escan::now]
  TimingSetup $options [file join $out timing]
  set timing [Time [dict keys [SinkNodes]] [TapPins]]
  LogHold before [HoldList $timing]
  Measure $timing
  dict set times timing [::escan::seconds_since $step]

  # Reorder on the arrays alone
  set step [::escan::now]
  set before [MoveBlocks [dict get $options -seed]]
  dict set times optimise [::escan::seconds_since $step]
  set step [::escan::now]
  Rounds
  dict set times inner [::escan::seconds_since $step]
  set changed [Finish $before]

  # Plan, check and apply the new links
  variable batches {}
  set step [::escan::now]
  ::escan::journal::forget
  ::escan::plan::Reset
  PlanLinks
  Apply
  dict set times apply [::escan::seconds_since $step]
  ::escan::log "reorder: $changed links changed, [llength [lindex $batches end]] edits"

  # Fix shift hold on the new links, undoing every batch on a failure
  set step [::escan::now]
  HoldCounts
  if {[catch {FixHold} timing details]} {
    ::escan::journal::rollback
    return -options $details $timing
  }
  set ::escan::model::hold [HoldList $timing]
  set ::escan::model::hold_margin [::escan::margin::summary]
  LogHold after $::escan::model::hold
  dict set times hold [::escan::seconds_since $step]

  # Write the results, undoing every batch on a failure
  set step [::escan::now]
  set ::escan::journal::ops [concat {*}$batches]
  ::escan::write_results reorder $out $files {
    ::escan::cost::prepare
    ::escan::scandef::write [dict get $files scandef]
    ::escan::journal::write [dict get $files changes]
    dict set times write [::escan::seconds_since $step]
    dict set times total [::escan::seconds_since $start]
    array set ::escan::model::runtime $times
    ::escan::report::write $out reorder
  }
  ::escan::check::reset

  # Estimate the session's parasitics again for the edited nets, since the
  # flow's repair refuses the stale ones (EST-0104)
  if {[sta::liberty_libraries_exist] && [llength [all_clocks]] > 0} {
    estimate_parasitics -placement
  }
  ::escan::log "reorder: wrote [join [dict values $files] {, }]"

  dict set files edits [llength $::escan::journal::ops]
  dict set files links $changed
  return $files
}

# SCANDEF of the stitched chains

proc ::escan::reorder::ReadScandef {path} {
  if {[catch {::escan::scandef::read $path} parsed details]} {
    if {[lindex [dict get $details -errorcode] 0] eq "ESCAN"} {
      return -options $details $parsed
    }
    ::escan::fail scandef "SCANDEF '$path' does not parse: $parsed"
  }
  set block [::escan::block]
  if {[dict get $parsed design] ne [$block getName]} {
    ::escan::fail scandef "SCANDEF $path describes design [dict get $parsed design], not [$block getName]"
  }
  ::escan::check::check_scandef_names $block $parsed
  return $parsed
}

# Chain model

# Read the chains back, check them against the SCANDEF and link them
proc ::escan::reorder::Trace {spec scandef} {
  upvar #0 ::escan::model::cell cell
  variable node
  variable nodes 0
  variable head
  variable section
  variable length
  variable limits
  variable price
  foreach name {node head section length price} {
    array unset $name
    array set $name {}
  }

  set block [::escan::block]
  ::escan::check::reset
  ::escan::check::learn_from_liberty $spec
  set traced [::escan::check::trace_all $block $spec]
  ::escan::check::compare_scandef $traced $scandef
  if {[llength $::escan::check::failures] > 0} {
    set first [lindex $::escan::check::failures 0]
    ::escan::fail state "the chains in the netlist differ from the SCANDEF: $first"
  }
  set latch_pins [::escan::plan::latch_pins]
  set sections 0

  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set ::escan::model::chain($c,in) $::escan::model::port($c,in)
    set ::escan::model::chain($c,out) $::escan::model::port($c,out)
    set length($c) 0
    set port $::escan::model::port($c,in)
    set previous [NewNode in $c $port]
    set node($previous,drive) [list point $::escan::model::port($c,in_xy)]
    if {[NetDontTouch [[$block findBTerm $port] getNet]]} {
      set node($previous,fixed_out) 1
    }
    set head($c) $previous
    set key ""
    set vias [dict get [lindex $traced $c] vias]

    foreach element [dict get [lindex $traced $c] elements] via [lrange $vias 0 end-1] {
      lassign $element kind name
      if {$kind eq "latch"} {
        set inst [$block findInst $name]
        set data [$inst findITerm [dict get $latch_pins data]]
        set id [NewNode latch $c $name]
        set node($id,drive) [list point [::escan::read::box_centre \
                                           [[$inst findITerm [dict get $latch_pins out]] getBBox]]]
        set node($id,sink) [list pin $name [dict get $latch_pins data]]
        set node($id,sink_xy) [::escan::read::box_centre [$data getBBox]]
        set node($id,sink_net) [NetName [$data getNet]]
        Link $previous $id $via
        set previous $id
        set key ""
        continue
      }

      set i $::escan::model::id($name)
      set in_net [[[$block findInst $name] findITerm $cell($i,in)] getNet]
      if {$key ne $cell($i,key) || $node($previous,kind) eq "latch"} {
        incr sections
        set key $cell($i,key)
        set section($sections,key) $key
        set section($sections,count) 0
      }
      set id [NewNode cell $c $name]
      set node($id,cell) $i
      set node($id,key) $cell($i,key)
      set node($id,section) $sections
      set node($id,sink) [list pin $name $cell($i,in)]
      set node($id,sink_xy) $cell($i,in_xy)
      set node($id,sink_net) [NetName $in_net]
      set node($id,sink_dont_touch) [NetDontTouch $in_net]
      incr length($c)
      Link $previous $id $via
      set previous $id
    }

    set port $::escan::model::port($c,out)
    set bterm [$block findBTerm $port]
    set id [NewNode out $c $port]
    set node($id,sink) [list port $port]
    set node($id,sink_xy) $::escan::model::port($c,out_xy)
    set node($id,sink_net) [NetName [$bterm getNet]]
    set node($id,sink_dont_touch) [NetDontTouch [$bterm getNet]]
    Link $previous $id [lindex $vias end]
  }

  # Find the taps and the fixed links
  set hold_masters $::escan::model::hold_cells
  for {set id 0} {$id < $nodes} {incr id} {
    set driver $node($id,driver)
    if {$driver eq ""} {
      continue
    }
    HoldCells $block $id $hold_masters
    if {$node($driver,kind) eq "cell"} {
      set node($driver,drive) [TapBoxes $block $driver $node($driver,tap) $node($id,tap_pin)]
    }
  }
  for {set id 0} {$id < $nodes} {incr id} {
    set driver $node($id,driver)
    if {$driver ne "" && [FixedLink $block $driver $id]} {
      set node($driver,fixed_out) 1
      set node($id,fixed_in) 1
    }
  }

  Blocks
  Elements
  set lengths [lmap c [lsort -integer [array names length]] {set length($c)}]
  set limits [list [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

proc ::escan::reorder::NewNode {kind chain name} {
  variable node
  variable nodes
  set id $nodes
  incr nodes
  array set node [list $id,kind $kind $id,chain $chain $id,name $name $id,cell "" \
                    $id,drive "" $id,sink "" $id,sink_xy "" $id,sink_net "" \
                    $id,sink_dont_touch 0 $id,prev "" $id,next "" $id,driver "" $id,successor "" \
                    $id,via {} $id,hold {} $id,kept {} $id,tap "" $id,tap_pin "" \
                    $id,fixed_in 0 $id,fixed_out 0 $id,key "" $id,section "" \
                    $id,block "" $id,atom "" $id,arrival "" $id,required ""]
  return $id
}

# Join two nodes as traced
proc ::escan::reorder::Link {a b via} {
  variable node
  set node($a,next) $b
  set node($b,prev) $a
  set node($a,successor) $b
  set node($b,driver) $a
  set node($b,via) $via
}

proc ::escan::reorder::Relink {a b} {
  variable node
  set node($a,next) $b
  set node($b,prev) $a
}

proc ::escan::reorder::NetName {net} {
  return [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
}

proc ::escan::reorder::NetDontTouch {net} {
  return [expr {$net ne "NULL" && $net ne "" && [$net isDoNotTouch]}]
}

# Loads of a net as INST/PIN and port names
proc ::escan::reorder::Loads {net} {
  set loads {}
  if {$net eq "NULL" || $net eq ""} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# Hold cells, kept cells and tap of the link into a sink
proc ::escan::reorder::HoldCells {block id masters} {
  variable node
  lassign $node($id,sink) kind name pin
  set next [expr {$kind eq "port" ? $name : "$name/$pin"}]
  set via $node($id,via)
  set reasons {}
  set stays 0
  set hold {}
  for {set k [expr {[llength $via] - 1}]} {$k >= 0} {incr k -1} {
    set cell [lindex $via $k]
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    set pins [::escan::liberty::buffer_pins $master]
    set out [[$inst findITerm [dict get $pins out]] getNet]
    set reason ""
    if {$master in $masters} {
      if {[$inst isDoNotTouch]} {
        set reason dont-touch
      } elseif {[NetDontTouch $out]} {
        set reason "dont-touch net"
      } elseif {[Loads $out] ne [list $next]} {
        set reason "drives other loads"
      } elseif {$stays} {
        set reason "ahead of a cell that stays"
      }
    } else {
      set stays 1
    }
    if {$reason ne ""} {
      set stays 1
      lappend reasons [list $cell $master $reason]
    } elseif {!$stays} {
      set hold [linsert $hold 0 $cell]
    }
    set next "$cell/[dict get $pins in]"
  }
  set node($id,hold) $hold
  set node($id,kept) $reasons

  # Find the tap ahead of the hold cells
  set driver $node($id,driver)
  if {[llength $hold] > 0} {
    set first [lindex $hold 0]
    set in [dict get [::escan::liberty::buffer_pins [[[$block findInst $first] getMaster] getName]] in]
    set node($driver,tap) [NetName [[[$block findInst $first] findITerm $in] getNet]]
    set node($id,tap_pin) [list pin $first $in]
  } else {
    set node($driver,tap) $node($id,sink_net)
    set node($id,tap_pin) $node($id,sink)
  }
}

# Fixed links
proc ::escan::reorder::FixedLink {block a b} {
  upvar #0 ::escan::model::cell cell
  variable node
  if {$node($b,kind) in {cell out} && $node($b,sink_dont_touch)} {
    return 1
  }

  # A scan-out port on the net of its own name cannot leave it
  if {$node($b,kind) eq "out" && $node($b,sink_net) eq $node($b,name)} {
    return 1
  }
  if {$node($b,kind) eq "cell" && $cell($node($b,cell),dont_touch)} {
    return 1
  }
  if {$node($a,kind) eq "cell" && $cell($node($a,cell),dont_touch)} {
    return 1
  }
  if {$node($a,fixed_out) || [NetDontTouch [$block findNet $node($a,tap)]]} {
    return 1
  }

  # The launching cell keeps its latch
  if {$node($b,kind) eq "latch"} {
    return 1
  }

  # A segment stays whole, through any latch inside it
  set before [expr {$node($a,kind) eq "latch" ? $node($a,driver) : $a}]
  if {$before eq "" || $node($before,kind) ne "cell" || $node($b,kind) ne "cell"} {
    return 0
  }
  set segment $cell($node($before,cell),segment)
  return [expr {$segment ne "" && $segment eq $cell($node($b,cell),segment)}]
}

# Boxes of the spanning tree of a driver's tap net, less the pin that the
# driver's link takes from it now, since that pin moves with the link
proc ::escan::reorder::TapBoxes {block id tap sink} {
  variable node
  set cell $node($id,cell)
  set points [list $::escan::model::cell($cell,out_xy)]
  set net [$block findNet $tap]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set points [list [::escan::read::box_centre [$driver getBBox]]]
    }
    lassign $sink kind name pin
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$kind eq "pin" && [[$iterm getInst] getName] eq $name && [[$iterm getMTerm] getName] eq $pin} {
        continue
      }
      lappend points [::escan::read::box_centre [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      if {$kind eq "port" && [$bterm getName] eq $name} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend points [::escan::read::port_xy $bterm]
      }
    }
  }
  lassign [lindex $points 0] x y
  set tree [::escan::read::spanning_tree $points]
  set ::escan::model::cell($cell,tree) $tree
  return [list boxes [::escan::cost::tree_boxes $tree $x $y]]
}

# Blocks and atoms of the chains
proc ::escan::reorder::Blocks {} {
  upvar #0 ::escan::model::cell cell
  variable node
  variable nodes
  variable head
  variable block
  variable blocks 0
  variable section
  array unset block
  array set block {}
  set contiguous [expr {[::escan::units::gating_order] eq "contiguous"}]

  # Form units without splits
  set parent {}
  for {set id 0} {$id < $nodes} {incr id} {
    if {$node($id,kind) ne "cell"} {
      continue
    }
    set i $node($id,cell)
    dict set parent $i $i
    foreach field {gate segment} {
      set value $cell($i,$field)
      if {$value eq ""} {
        continue
      }
      if {[info exists first($field,$value)]} {
        UnitMerge parent $first($field,$value) $i
      } else {
        set first($field,$value) $i
      }
    }
  }
  set unit_of {}
  set members {}
  foreach i [lsort -integer [dict keys $parent]] {
    set root [UnitFind parent $i]
    dict set unit_of $i $root
    dict lappend members $root $i
  }

  set atoms 0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set previous ""
    set id $node($head($c),next)
    while {$node($id,kind) ne "out"} {
      if {$node($id,kind) ne "cell"} {
        set previous ""
        set id $node($id,next)
        continue
      }
      set i $node($id,cell)
      set join 0
      set bond 0
      if {$previous ne ""} {
        set j $node($previous,cell)
        set bond [expr {$node($previous,fixed_out)
                        || ($cell($i,segment) ne "" && $cell($i,segment) eq $cell($j,segment))}]
        set join [expr {$bond || ($contiguous && [dict get $unit_of $i] == [dict get $unit_of $j])}]
      }
      if {$join} {
        set b $node($previous,block)
        set block($b,last) $id
        incr block($b,size)
        if {$node($id,section) ni $block($b,sections)} {
          lappend block($b,sections) $node($id,section)
        }
      } else {
        set b $blocks
        incr blocks
        array set block [list $b,first $id $b,last $id $b,size 1 $b,chain $c \
                           $b,sections [list $node($id,section)]]
      }
      if {!$bond} {
        incr atoms
      }
      set node($id,block) $b
      set node($id,atom) $atoms
      set previous $id
      set id $node($id,next)
    }
  }

  # Describe the blocks
  for {set b 0} {$b < $blocks} {incr b} {
    set roots {}
    set gates {}
    set single 1
    set id $block($b,first)
    while 1 {
      set i $node($id,cell)
      dict incr roots [dict get $unit_of $i]
      dict set gates $cell($i,gate) 1
      if {$id != $block($b,first) && $node($id,atom) == $node($node($id,prev),atom)} {
        set single 0
      }
      if {$id == $block($b,last)} {
        break
      }
      set id $node($id,next)
    }
    set whole 1
    dict for {root count} $roots {
      if {$count != [llength [dict get $members $root]]} {
        set whole 0
      }
    }
    set block($b,whole) $whole
    set block($b,turnable) $single
    set block($b,mixed) [expr {[dict size $gates] > 1}]
    set block($b,spans) [expr {[llength $block($b,sections)] > 1}]
    set block($b,key) [expr {$block($b,spans) ? "" : $node($block($b,first),key)}]
    set block($b,movable) [expr {!$block($b,spans) && !$node($block($b,first),fixed_in)
                                 && !$node($block($b,last),fixed_out)}]
    foreach s $block($b,sections) {
      incr section($s,count)
    }
  }

  # Record the units for the report
  array unset ::escan::model::unit
  set u 0
  foreach root [lsort -integer [dict keys $members]] {
    set ::escan::model::unit($u,cells) [dict get $members $root]
    set ::escan::model::unit($u,runs) {}
    incr u
  }
  set ::escan::model::units $u
  ::escan::log "reorder: $u units in $blocks blocks and $atoms atoms, [MovableCount] blocks movable"
}

proc ::escan::reorder::MovableCount {} {
  variable block
  variable blocks
  set count 0
  for {set b 0} {$b < $blocks} {incr b} {
    incr count $block($b,movable)
  }
  return $count
}

proc ::escan::reorder::UnitFind {parentName i} {
  upvar 1 $parentName parent
  while {[set up [dict get $parent $i]] != $i} {
    set grand [dict get $parent $up]
    dict set parent $i $grand
    set i $grand
  }
  return $i
}

proc ::escan::reorder::UnitMerge {parentName a b} {
  upvar 1 $parentName parent
  set a [UnitFind parent $a]
  set b [UnitFind parent $b]
  if {$a < $b} {
    dict set parent $b $a
  } elseif {$b < $a} {
    dict set parent $a $b
  }
}

# Timing

# Time the shift mode in a child OpenROAD process on a copy of the
# database. The session keeps its own constraints untouched, because the
# flow's timing repair follows in it, and because OpenSTA cannot drop an
# input delay that has a reference pin, which the shift SDC would need.
# TAPS names, by sink, the pin on its path whose fast arrival is wanted.
proc ::escan::reorder::Time {names {taps {}}} {
  variable work
  variable calls
  variable request
  incr calls
  set odb [file join $work timing.odb]
  set result [file join $work result.tcl]
  set log [file join $work timing_$calls.log]
  file delete -force $result
  write_db $odb
  dict set request odb $odb
  dict set request result $result
  dict set request sinks $names
  dict set request taps $taps
  set path [file join $work request.tcl]
  set channel [open $path w]
  puts $channel $request
  close $channel

  set openroad [auto_execok openroad]
  if {$openroad eq ""} {
    error "escan: openroad is not on the PATH, so the shift mode cannot be timed" {} {ESCAN INTERNAL}
  }
  set status [catch {exec env ESCAN_TIMING_REQUEST=$path {*}$openroad -no_init -exit \
                       [file join $work child.tcl] >& $log} message]
  file delete -force $odb
  if {![file exists $result]} {
    error "escan: the shift timing process gave no result ($message), see $log" {} {ESCAN INTERNAL}
  }
  set channel [open $result r]
  lassign [read $channel] code value
  close $channel
  if {$code} {
    lassign $value class text
    if {$class eq "sdc"} {
      error $text {} {ESCAN INPUT sdc}
    }
    error "escan: shift timing failed: $text, see $log" {} {ESCAN INTERNAL}
  }
  return $value
}

# Set up the child's folder, script and the fixed part of its request
proc ::escan::reorder::TimingSetup {options folder} {
  variable work $folder
  variable calls 0
  variable request
  file mkdir $work
  set channel [open [file join $work child.tcl] w]
  puts $channel [list lappend ::auto_path [file dirname $::escan::home]]
  puts $channel "package require escan"
  puts $channel {::escan::reorder::Child $::env(ESCAN_TIMING_REQUEST)}
  close $channel
  set request [dict create slow [dict get $options -slow_liberty] \
                 fast [dict get $options -fast_liberty] sdc [dict get $options -shift_sdc] \
                 rc [WireRc]]
}

# Wire RC of the session's corners in user units (kohm and pF per um), or
# empty where the session set none
proc ::escan::reorder::WireRc {} {
  set result {}
  if {[catch {sta::scenes} scenes] || [llength $scenes] == 0} {
    return {slow {} fast {}}
  }
  foreach corner {slow fast} {
    set name [expr {$corner in $scenes ? $corner : [lindex $scenes 0]}]
    set scene [sta::find_scene $name]
    set values {}
    if {[est::wire_signal_capacitance $scene] > 0} {
      set values [list [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
                    [expr {[est::wire_signal_capacitance $scene] * 1e6}] \
                    [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
                    [expr {[est::wire_clk_capacitance $scene] * 1e6}]]
    }
    dict set result $corner $values
  }
  return $result
}

proc ::escan::reorder::Child {path} {
  set channel [open $path r]
  set request [read $channel]
  close $channel
  set code [catch {ChildTime $request} value details]
  if {$code} {
    set class [expr {[dict get $details -errorcode] eq {ESCAN INPUT sdc} ? "sdc" : "internal"}]
    set value [list $class $value]
  }
  set channel [open [dict get $request result] w]
  puts $channel [list $code $value]
  close $channel
}

proc ::escan::reorder::ChildTime {request} {
  read_db [dict get $request odb]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach path [dict get $request $corner] {
      read_liberty -corner $corner $path
    }
  }

  # Take the parent's wire RC, or the technology's middle layer
  foreach corner {slow fast} {
    set values [dict get $request rc $corner]
    if {[llength $values] == 4} {
      lassign $values signal_r signal_c clock_r clock_c
      set_wire_rc -signal -resistance $signal_r -capacitance $signal_c -corner $corner
      set_wire_rc -clock -resistance $clock_r -capacitance $clock_c -corner $corner
    } else {
      set layer [::escan::check::middle_layer [ord::get_db_block]]
      set_wire_rc -signal -layer $layer -corner $corner
      set_wire_rc -clock -layer $layer -corner $corner
      puts "escan: wire RC of $layer from the technology at the $corner corner"
    }
  }

  # Read the shift mode on the built tree. Set ::clock_tree_built and the
  # wire parasitics first, as a sign-off session does after the tree, so that
  # a port budget that counts from the clock's mean arrival measures it on the
  # propagated tree. Without them the budget counts from the ideal edge, and
  # every scan-in link carries the whole insertion delay as hold.
  estimate_parasitics -placement
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set ::clock_tree_built 1
  set sdc [dict get $request sdc]
  if {[catch {read_sdc $sdc} message]} {
    ::escan::fail sdc "shift SDC $sdc does not read: $message"
  }
  if {[llength [all_clocks]] == 0} {
    ::escan::fail sdc "shift SDC $sdc defines no clock"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Time every endpoint, keeping the sinks and taps asked for
  set wanted {}
  foreach name [dict get $request sinks] {
    dict set wanted $name 1
  }
  set taps [expr {[dict exists $request taps] ? [dict get $request taps] : {}}]
  set ends {}
  foreach {delay corner} {min fast min slow max slow} {
    if {[dict size $wanted] == 0} {
      break
    }
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                        -group_path_count 100000000 -endpoint_path_count 1] {
      set name [lindex [EndName $path_end] 0]
      if {![dict exists $wanted $name]} {
        continue
      }
      set values [list [expr {[$path_end slack] * 1e9}] \
                    [expr {[$path_end data_arrival_time] * 1e9}] \
                    [expr {[$path_end data_required_time] * 1e9}]]
      if {$corner eq "fast" && [dict exists $taps $name]} {
        lappend values [PointArrival $path_end [dict get $taps $name]]
      }
      dict set found $name $values
    }
    dict set ends "$delay $corner" $found
  }

  # List every hold endpoint below zero
  set hold {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 \
                        -endpoint_path_count 1 -slack_max 0 -corner $corner] {
      set slack [expr {[$path_end slack] * 1e9}]
      if {$slack < 0} {
        lappend hold [list $corner {*}[EndName $path_end] [$path_end check_role] $slack]
      }
    }
  }
  return [dict create ends $ends hold $hold]
}

# Arrival in ns at one pin of a path
proc ::escan::reorder::PointArrival {path_end wanted} {
  foreach point [get_property $path_end points] {
    if {[PinName [get_property $point pin]] eq $wanted} {
      return [expr {[sta::time_ui_sta [get_property $point arrival]] * 1e9}]
    }
  }
  return ""
}

proc ::escan::reorder::PinName {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Endpoint name as the database writes it, with its master and pin name
# (both empty for a port)
proc ::escan::reorder::EndName {path_end} {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    return [list [get_full_name $pin] "" ""]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return [list [get_full_name $pin] "" ""]
  }
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  return [list "[$inst getName]/$pin_name" [[$inst getMaster] getName] $pin_name]
}

proc ::escan::reorder::SinkName {sink} {
  lassign $sink kind name pin
  return [expr {$kind eq "port" ? $name : "$name/$pin"}]
}

proc ::escan::reorder::SinkNodes {} {
  variable node
  variable nodes
  set owners {}
  for {set id 0} {$id < $nodes} {incr id} {
    if {$node($id,kind) in {cell latch out}} {
      dict set owners [SinkName $node($id,sink)] $id
    }
  }
  return $owners
}

# First hold cell inputs by sink
proc ::escan::reorder::TapPins {} {
  variable node
  variable nodes
  set taps {}
  for {set id 0} {$id < $nodes} {incr id} {
    if {[llength $node($id,hold)] > 0} {
      dict set taps [SinkName $node($id,sink)] [SinkName $node($id,tap_pin)]
    }
  }
  return $taps
}

# Keep the fast-corner hold requirement at every sink and the arrival at
# every driver's tap, so that the searches price hold without the timer
proc ::escan::reorder::Measure {timing} {
  variable node
  set owners [SinkNodes]
  set ends [dict get $timing ends {min fast}]
  set known 0
  dict for {name id} $owners {
    if {![dict exists $ends $name]} {
      continue
    }
    lassign [dict get $ends $name] slack arrival required tap
    set node($id,required) $required
    set driver $node($id,driver)
    set node($driver,arrival) [expr {[llength $node($id,hold)] > 0 ? $tap : $arrival}]
    incr known
  }
  ::escan::log "reorder: $known of [dict size $owners] scan links timed at the fast corner"
}

# Shift hold endpoints below zero by class, as check names them
proc ::escan::reorder::HoldList {timing} {
  set result {}
  foreach entry [dict get $timing hold] {
    lassign $entry corner name master pin_name role slack
    if {$master eq ""} {
      set class [expr {$name in $::escan::model::scan_out_ports ? "scan_link" : "port"}]
    } elseif {([info exists ::escan::check::scan_in($master)] && $pin_name eq $::escan::check::scan_in($master))
              || ([info exists ::escan::check::latch_data($master)] && $pin_name eq $::escan::check::latch_data($master))} {
      set class scan_link
    } elseif {$role eq "hold" && $pin_name in [::escan::check::data_inputs $master]} {
      set class functional_input
    } else {
      set class other
    }
    lappend result [dict create corner $corner endpoint $name slack_ns [format %.4f $slack] class $class]
  }
  return $result
}

proc ::escan::reorder::LogHold {when list} {
  set counts {}
  foreach corner {slow fast} {
    foreach class {scan_link port functional_input other} {
      dict set counts "$corner $class" 0
    }
  }
  foreach entry $list {
    dict incr counts "[dict get $entry corner] [dict get $entry class]"
  }
  set parts {}
  dict for {key count} $counts {
    lappend parts "$key $count"
  }
  ::escan::log "reorder: shift hold endpoints below zero $when: [join $parts {, }]"
}

# Link cost of the searches. Neither the trees nor the timing change
# during the searches, so each price is kept once computed.
proc ::escan::reorder::Cost {a b} {
  variable price
  if {[info exists price($a,$b)]} {
    return $price($a,$b)
  }
  variable node
  variable hold_um_per_ns
  lassign $node($b,sink_xy) x y
  lassign $node($a,drive) kind value
  if {$kind eq "point"} {
    lassign $value px py
    set wire [expr {abs($x - $px) + abs($y - $py)}]
  } else {
    set wire Inf
    foreach {x1 x2 y1 y2} $value {
      set d [expr {($x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0))
        + ($y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0))}]
      if {$d < $wire} {
        set wire $d
      }
    }
  }
  set arrival $node($a,arrival)
  set required $node($b,required)
  if {$arrival ne "" && $required ne ""} {
    set short [expr {[::escan::margin::link $a $b] - ($arrival - $required)}]
    if {$short > 0} {
      set wire [expr {$wire + $hold_um_per_ns * $short}]
    }
  }
  set price($a,$b) $wire
  return $wire
}

proc ::escan::reorder::Total {} {
  variable node
  variable head
  set total 0.0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $head($c)
    while {$node($id,kind) ne "out"} {
      set total [expr {$total + [Cost $id $node($id,next)]}]
      set id $node($id,next)
    }
  }
  return $total
}

# Nearest cells by scan-data pin, the lower id first on a tie
proc ::escan::reorder::Nearest {ids k} {
  set n [llength $ids]
  if {$n == 0} {
    return {}
  }
  set xs $::escan::cost::px
  set ys $::escan::cost::py

  # Compare every pair in a small set
  if {$n <= 64} {
    set result {}
    foreach id $ids {
      set x [lindex $xs $id]
      set y [lindex $ys $id]
      set found {}
      foreach j $ids {
        if {$j != $id} {
          lappend found [expr {abs([lindex $xs $j] - $x) + abs([lindex $ys $j] - $y)}] $j
        }
      }
      set found [lsort -stride 2 -real -index 0 [lsort -stride 2 -integer -index 1 $found]]
      set near {}
      foreach {d j} [lrange $found 0 [expr {2 * $k - 1}]] {
        lappend near $j
      }
      lappend result $near
    }
    return $result
  }

  # Lay a larger set into buckets of about two cells each
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach id $ids {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    if {$x < $x0} {set x0 $x}
    if {$x > $x1} {set x1 $x}
    if {$y < $y0} {set y0 $y}
    if {$y > $y1} {set y1 $y}
  }
  set size [expr {max(sqrt(max(($x1 - $x0) * ($y1 - $y0), 1.0) * 2.0 / $n), 1.0)}]
  set columns [expr {int(($x1 - $x0) / $size) + 1}]
  set rows [expr {int(($y1 - $y0) / $size) + 1}]
  set reach [expr {max($columns, $rows)}]
  foreach id $ids {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    lappend bucket([expr {int(($x - $x0) / $size)}],[expr {int(($y - $y0) / $size)}]) $id $x $y
  }

  set result {}
  foreach id $ids {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    set ix [expr {int(($x - $x0) / $size)}]
    set iy [expr {int(($y - $y0) / $size)}]
    set found {}
    for {set r 0} {$r <= $reach} {incr r} {

      # Visit the ring of buckets at distance r
      for {set dy -$r} {$dy <= $r} {incr dy} {
        set row [expr {$iy + $dy}]
        if {$row < 0 || $row >= $rows} {
          continue
        }
        set step [expr {($dy == -$r || $dy == $r) ? 1 : 2 * $r}]
        if {$step == 0} {
          set step 1
        }
        for {set dx -$r} {$dx <= $r} {incr dx $step} {
          set key [expr {$ix + $dx}],$row
          if {![info exists bucket($key)]} {
            continue
          }
          foreach {j xj yj} $bucket($key) {
            if {$j != $id} {
              lappend found [expr {abs($xj - $x) + abs($yj - $y)}] $j
            }
          }
        }
      }

      # Stop once the k-th best is strictly nearer than any unseen bucket,
      # so that no unseen cell can tie with it
      if {[llength $found] >= 2 * $k} {
        set found [lrange [lsort -stride 2 -real -index 0 [lsort -stride 2 -integer -index 1 $found]] \
                     0 [expr {2 * $k - 1}]]
        if {[lindex $found end-1] < $r * $size} {
          break
        }
      }
    }
    set found [lsort -stride 2 -real -index 0 [lsort -stride 2 -integer -index 1 $found]]
    set near {}
    foreach {d j} [lrange $found 0 [expr {2 * $k - 1}]] {
      lappend near $j
    }
    lappend result $near
  }
  return $result
}

# Block moves

# Section that block X joins between nodes A and B, or empty
proc ::escan::reorder::Landing {x a b} {
  variable node
  variable block
  if {$a eq "" || $b eq "" || $node($a,fixed_out) || $node($b,fixed_in)} {
    return ""
  }
  set key $block($x,key)
  if {$node($a,kind) eq "cell" && $node($a,key) eq $key} {
    return $node($a,section)
  }
  if {$node($b,kind) eq "cell" && $node($b,key) eq $key} {
    return $node($b,section)
  }
  return ""
}

# Section and length rules of a block move
proc ::escan::reorder::Fits {x target chain} {
  variable block
  variable length
  variable limits
  if {$target == [lindex $block($x,sections) 0]} {
    return 1
  }
  if {!$block($x,whole)} {
    return 0
  }
  set from $block($x,chain)
  if {$from == $chain} {
    return 1
  }
  set size $block($x,size)
  lassign $limits low high
  set cap [expr {min($high, $::escan::model::max_length)}]
  return [expr {$length($from) - $size >= $low && $length($chain) + $size <= $cap}]
}

# Count a block into its new section
proc ::escan::reorder::Settle {x target chain} {
  variable node
  variable block
  variable length
  variable section
  set from [lindex $block($x,sections) 0]
  incr section($from,count) -1
  incr section($target,count)
  incr length($block($x,chain)) -$block($x,size)
  incr length($chain) $block($x,size)
  set block($x,chain) $chain
  set block($x,sections) [list $target]
  set id $block($x,first)
  while 1 {
    set node($id,section) $target
    set node($id,chain) $chain
    if {$id == $block($x,last)} {
      break
    }
    set id $node($id,next)
  }
}

proc ::escan::reorder::NearBlocks {} {
  variable node
  variable nodes
  variable block
  variable blocks
  variable near_blocks
  set by_key {}
  for {set b 0} {$b < $blocks} {incr b} {
    if {$block($b,spans)} {
      continue
    }
    set id $block($b,first)
    while 1 {
      dict lappend by_key $block($b,key) $node($id,cell)
      set owner($node($id,cell)) $b
      if {$id == $block($b,last)} {
        break
      }
      set id $node($id,next)
    }
  }
  set result {}
  dict for {key ids} $by_key {
    foreach i $ids found [Nearest $ids $near_blocks] {
      set x $owner($i)
      if {![dict exists $result $x]} {
        dict set result $x {}
      }
      set list [dict get $result $x]
      if {[llength $list] >= $near_blocks} {
        continue
      }
      foreach j $found {
        set y $owner($j)
        if {$y != $x && $y ni $list && [llength $list] < $near_blocks} {
          lappend list $y
        }
      }
      dict set result $x $list
    }
  }
  return $result
}

# Block moves, returning the cost before them
proc ::escan::reorder::MoveBlocks {seed} {
  variable node
  variable block
  variable blocks
  variable section
  variable passes
  variable epsilon
  variable moves
  variable price

  ::escan::cost::prepare
  set near [NearBlocks]
  set order {}
  for {set b 0} {$b < $blocks} {incr b} {
    if {$block($b,movable)} {
      lappend order $b
    }
  }
  expr {srand($seed)}
  set before [Total]
  set applied 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gained 0.0
    set moved 0
    foreach x [Shuffle $order] {
      if {![dict exists $near $x]} {
        continue
      }
      set fx $block($x,first)
      set lx $block($x,last)
      set p $node($fx,prev)
      set n $node($lx,next)
      set removal [expr {[Cost $p $fx] + [Cost $lx $n] - [Cost $p $n]}]
      set best $epsilon
      set choice {}

      # Try a move next to each near block
      if {$section([lindex $block($x,sections) 0],count) > 1} {
        foreach y [dict get $near $x] {
          set fy $block($y,first)
          set ly $block($y,last)
          foreach {a b} [list $ly $node($ly,next) $node($fy,prev) $fy] {
            if {$a eq "" || $b eq "" || $a == $lx || $b == $fx} {
              continue
            }
            set target [Landing $x $a $b]
            set chain $node($a,chain)
            if {$target eq "" || ![Fits $x $target $chain]} {
              continue
            }
            set gain [expr {$removal
                            - ([info exists price($a,$fx)] ? $price($a,$fx) : [Cost $a $fx])
                            - ([info exists price($lx,$b)] ? $price($lx,$b) : [Cost $lx $b])
                            + ([info exists price($a,$b)] ? $price($a,$b) : [Cost $a $b])}]
            if {$gain > $best} {
              set best $gain
              set choice [list move $a $b $target $chain]
            }
          }
        }
      }

      # Try a swap with each near block of the same size
      set here_cost [expr {[Cost $p $fx] + [Cost $lx $n]}]
      foreach y [dict get $near $x] {
        if {!$block($y,movable) || $block($y,size) != $block($x,size)
            || $block($y,key) ne $block($x,key)} {
          continue
        }
        set fy $block($y,first)
        set ly $block($y,last)
        set q $node($fy,prev)
        set r $node($ly,next)
        if {$r == $fx || $n == $fy} {
          continue
        }
        set here [lindex $block($x,sections) 0]
        set there [lindex $block($y,sections) 0]
        if {$here != $there && !($block($x,whole) && $block($y,whole))} {
          continue
        }
        set now [expr {$here_cost
                       + ([info exists price($q,$fy)] ? $price($q,$fy) : [Cost $q $fy])
                       + ([info exists price($ly,$r)] ? $price($ly,$r) : [Cost $ly $r])}]
        set then [expr {([info exists price($p,$fy)] ? $price($p,$fy) : [Cost $p $fy])
                        + ([info exists price($ly,$n)] ? $price($ly,$n) : [Cost $ly $n])
                        + ([info exists price($q,$fx)] ? $price($q,$fx) : [Cost $q $fx])
                        + ([info exists price($lx,$r)] ? $price($lx,$r) : [Cost $lx $r])}]
        set gain [expr {$now - $then}]
        if {$gain > $best} {
          set best $gain
          set choice [list swap $y]
        }
      }

      switch -- [lindex $choice 0] {
        move {
          lassign $choice kind a b target chain
          Relink $p $n
          Relink $a $fx
          Relink $lx $b
          Settle $x $target $chain
        }
        swap {
          set y [lindex $choice 1]
          set fy $block($y,first)
          set ly $block($y,last)
          set q $node($fy,prev)
          set r $node($ly,next)
          set here [lindex $block($x,sections) 0]
          set there [lindex $block($y,sections) 0]
          set chain_x $block($x,chain)
          set chain_y $block($y,chain)
          Relink $p $fy
          Relink $ly $n
          Relink $q $fx
          Relink $lx $r
          Settle $x $there $chain_y
          Settle $y $here $chain_x
        }
        default {
          continue
        }
      }
      set gained [expr {$gained + $best}]
      incr moved
    }
    incr applied $moved
    ::escan::log "reorder: pass $pass moved $moved blocks, cost down [format %.1f $gained]"
    if {$moved == 0} {
      break
    }
  }
  set moves [dict create block $applied section 0 inner 0 rounds 0 bound_reached 0]
  return $before
}

proc ::escan::reorder::Shuffle {list} {
  set keyed {}
  foreach value $list {
    lappend keyed [list [expr {rand()}] $value]
  }
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

# Record the new order and count the changed links
proc ::escan::reorder::Finish {before} {
  variable node
  variable head
  variable moves
  variable inner_order
  variable hold_um_per_ns
  set after [Total]
  ::escan::log "reorder: cost [format %.1f $before] before, [format %.1f $after] after, hold priced at\
    $hold_um_per_ns um/ns"

  set wire [Elements]
  ::escan::log "reorder: scan wire estimate [format %.1f [lindex $wire 0]] um before and\
    [format %.1f [lindex $wire 1]] um after, pin-to-pin [format %.1f [lindex $wire 2]] um before and\
    [format %.1f [lindex $wire 3]] um after"

  set changed 0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $node($head($c),next)
    while 1 {
      if {$node($id,prev) != $node($id,driver)} {
        incr changed
      }
      if {$node($id,kind) eq "out"} {
        break
      }
      set id $node($id,next)
    }
  }
  dict set moves inner_order $inner_order
  dict set moves links_changed $changed
  dict set moves cost_before_um $before
  dict set moves cost_after_um $after
  set ::escan::model::moves $moves
  return $changed
}

# Write the node order into the model's chains, and return the link cost
# and pin-to-pin totals of the order before and after
proc ::escan::reorder::Elements {} {
  variable node
  variable head
  set totals {0.0 0.0 0.0 0.0}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set before {cost 0.0 manhattan 0.0}
    if {[info exists ::escan::model::chain($c,elements)]} {
      set before [::escan::cost::chain_totals $c]
    }
    set elements {}
    set id $node($head($c),next)
    while {$node($id,kind) ne "out"} {
      switch -- $node($id,kind) {
        latch { lappend elements [list latch $node($id,name)] }
        cell { lappend elements [list cell $node($id,cell)] }
      }
      set id $node($id,next)
    }
    set ::escan::model::chain($c,elements) $elements
    set after [::escan::cost::chain_totals $c]
    set totals [list [expr {[lindex $totals 0] + [dict get $before cost]}] \
                  [expr {[lindex $totals 1] + [dict get $after cost]}] \
                  [expr {[lindex $totals 2] + [dict get $before manhattan]}] \
                  [expr {[lindex $totals 3] + [dict get $after manhattan]}]]
  }
  return $totals
}

# Edits

# Move every sink whose driver changed onto its new driver's tap. All
# pins leave their old nets before any joins a new one, so that no net ever
# holds two scan loads.
proc ::escan::reorder::PlanLinks {} {
  variable node
  variable head
  set block [::escan::block]
  set sinks {}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $node($head($c),next)
    while 1 {
      if {$node($id,prev) != $node($id,driver)} {
        lappend sinks $id
      }
      if {$node($id,kind) eq "out"} {
        break
      }
      set id $node($id,next)
    }
  }

  # Disconnect the sinks
  foreach id $sinks {
    lassign $node($id,sink) kind name pin
    if {$kind eq "port"} {
      ::escan::plan::PortDisconnect $name
    } else {
      ::escan::plan::Disconnect $name $pin
    }
  }

  # Delete the hold cells of the links left, nearest the sink first
  set removed {}
  set kept {}
  foreach id $sinks {
    set link "$node($node($id,driver),name) -> $node($id,name)"
    foreach cell [lreverse $node($id,hold)] {
      set master [[[$block findInst $cell] getMaster] getName]
      set pins [::escan::liberty::buffer_pins $master]
      set out [::escan::plan::PinNet $cell [dict get $pins out]]
      ::escan::plan::Disconnect $cell [dict get $pins in]
      ::escan::plan::Disconnect $cell [dict get $pins out] 0
      ::escan::journal::add inst_delete $cell
      ::escan::journal::add net_delete $out
      set ::escan::model::retired($cell) 1
      set ::escan::model::retired($out) 1
      lappend removed [dict create instance $cell master $master link $link]
    }
    foreach entry $node($id,kept) {
      lassign $entry cell master reason
      lappend kept [dict create instance $cell master $master link $link reason $reason]
    }
  }
  set ::escan::model::removed_hold $removed
  set ::escan::model::kept_hold $kept

  # Connect each sink to its new driver's tap
  foreach id $sinks {
    lassign $node($id,sink) kind name pin
    set net $node($node($id,prev),tap)
    if {$kind eq "port"} {
      ::escan::plan::PortConnect $name $net
    } else {
      ::escan::plan::Connect $name $pin $net
    }
  }
  ::escan::log "reorder: [llength $sinks] sinks get a new driver,\
    [llength $removed] hold cells of their old links deleted, [llength $kept] kept"
}

# Hold-master cells on the new links. A new link passes the cells that its
# driver's old link had ahead of the tap.
proc ::escan::reorder::HoldCounts {} {
  variable node
  variable head
  set masters $::escan::model::hold_cells
  set block [::escan::block]
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set cells {}
    set id $node($head($c),next)
    while 1 {
      set driver $node($id,prev)
      if {$driver == $node($id,driver)} {
        set via $node($id,via)
      } else {
        set old $node($driver,successor)
        set via [lrange $node($old,via) 0 end-[llength $node($old,hold)]]
      }
      foreach name $via {
        if {[[[$block findInst $name] getMaster] getName] in $masters} {
          lappend cells $name
        }
      }
      if {$node($id,kind) eq "out"} {
        break
      }
      set id $node($id,next)
    }
    set ::escan::model::chain($c,hold_cells) $cells
  }
}

# Validate and apply the planned batch, keeping it for the change list
proc ::escan::reorder::Apply {} {
  variable batches
  set ops [::escan::journal::ops]
  if {[llength $ops] == 0} {
    lappend batches {}
    return 0
  }
  ::escan::journal::validate
  set count [::escan::journal::apply]
  lappend batches $ops
  ::escan::journal::reset
  return $count
}

# Hold repair

# Delay of each hold cell at each corner from the first entry of its
# Liberty delay table. This is the least the cell adds, and the rounds of
# timing that follow close the rest.
proc ::escan::reorder::CellDelays {} {
  variable libraries
  set masters $::escan::model::hold_cells
  set result {}
  foreach corner {slow fast} {
    foreach path [dict get $libraries $corner] {
      if {[llength [dict keys $result *,$corner]] == [llength $masters]} {
        break
      }
      set text [::escan::read_text $path -${corner}_liberty]
      foreach master $masters {
        if {[dict exists $result $master,$corner]
            || ![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text where]} {
          continue
        }
        set at [string first cell_rise $text [lindex $where 1]]
        set at [string first values $text $at]
        if {$at >= 0 && [regexp -start $at {values\s*\(\s*\\?\s*"\s*([0-9.eE+-]+)} $text -> value]} {
          dict set result $master,$corner $value
        }
      }
    }
  }
  foreach master $masters {
    foreach corner {slow fast} {
      if {![dict exists $result $master,$corner]} {
        ::escan::fail liberty "hold cell $master has no delay table at the $corner corner"
      }
    }
  }
  return $result
}

proc ::escan::reorder::FixHold {} {
  variable endpoint
  variable hold_rounds
  variable batches
  set block [::escan::block]
  set masters $::escan::model::hold_cells
  set delays [CellDelays]
  Endpoints
  ::escan::margin::chain_links
  set added {}
  set reasons {}
  array set ::escan::plan::counter {escan_hold_ 0}

  set owners [EndpointNames]
  set timing ""
  for {set round 0} {$round < $hold_rounds} {incr round} {
    set timing [Time [dict keys $owners]]
    set fast [dict get $timing ends {min fast}]
    set slow [dict get $timing ends {min slow}]
    set setup [dict get $timing ends {max slow}]

    ::escan::plan::Reset
    array set ::escan::plan::counter {escan_hold_ 0}
    set planned 0
    set reasons {}
    dict for {name id} $owners {
      set slacks {}
      foreach ends [list $slow $fast] {
        if {[dict exists $ends $name]} {
          lappend slacks [lindex [dict get $ends $name] 0]
        }
      }
      set margin [::escan::margin::endpoint $name]
      if {[llength $slacks] == 0 || [tcl::mathfunc::min {*}$slacks] >= $margin} {
        continue
      }
      lassign [concat [expr {[dict exists $slow $name] ? [lindex [dict get $slow $name] 0] : Inf}] \
                 [expr {[dict exists $fast $name] ? [lindex [dict get $fast $name] 0] : Inf}]] hold_slow hold_fast
      set room [expr {[dict exists $setup $name] ? [lindex [dict get $setup $name] 0] : Inf}]

      # Refuse what may not change
      lassign $endpoint($id,sink) kind inst pin
      set net [$block findNet $endpoint($id,net)]
      if {[NetDontTouch $net]} {
        dict set reasons $name "dont-touch net"
        continue
      }
      if {$kind eq "pin" && [[$block findInst $inst] isDoNotTouch]} {
        dict set reasons $name "dont-touch cell"
        continue
      }
      if {$kind eq "port" && [set fixed [PortNetFixed $net $inst]] ne ""} {
        dict set reasons $name $fixed
        continue
      }

      # Take cells, largest that the shortfall needs, while setup allows
      set cells {}
      while {min($hold_slow, $hold_fast) < $margin} {
        set pick ""
        foreach master $masters {
          set slow_delay [dict get $delays $master,slow]
          if {$room - $slow_delay < 0} {
            break
          }
          set pick $master
          if {$hold_fast + [dict get $delays $master,fast] >= $margin
              && $hold_slow + $slow_delay >= $margin} {
            break
          }
        }
        if {$pick eq ""} {
          break
        }
        lappend cells $pick
        set hold_fast [expr {$hold_fast + [dict get $delays $pick,fast]}]
        set hold_slow [expr {$hold_slow + [dict get $delays $pick,slow]}]
        set room [expr {$room - [dict get $delays $pick,slow]}]
      }
      if {[llength $cells] == 0} {
        dict set reasons $name [expr {$kind eq "port" ? "port budget" : "setup limit"}]
        continue
      }
      foreach master $cells {
        lappend added [HoldCell $id $master]
        incr planned
      }
    }
    if {$planned == 0} {
      break
    }
    Apply
    ::escan::log "reorder: hold round $round added $planned hold cells"
  }

  # Legalise the new cells with every other cell held in place
  if {[llength $added] > 0} {
    Legalise $added
    set timing [Time [dict keys $owners]]
  }
  ::escan::log "reorder: [llength $added] hold cells in all"
  set ::escan::model::hold_added [llength $added]

  # List the scan endpoints left below the margin
  foreach entry [Unfixed $timing $reasons] {
    lassign $entry name reason
    lappend ::escan::model::open [dict create kind hold object $name reason $reason]
  }
  return $timing
}

# Scan endpoints in chain order: the scan-data pin of every cell, the
# data pin of every latch and every scan-out port, each with its net now
proc ::escan::reorder::Endpoints {} {
  upvar #0 ::escan::model::cell cell
  variable endpoint
  array unset endpoint
  set block [::escan::block]
  set data [dict get [::escan::plan::latch_pins] data]
  set count 0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set near ""
    set sinks {}
    foreach element $::escan::model::chain($c,elements) {
      lassign $element kind value
      if {$kind eq "cell"} {
        set name $cell($value,name)
        lappend sinks [list pin $name $cell($value,in)] $name $cell($value,in_xy)
        set near $name
      } else {
        set inst [$block findInst $value]
        lappend sinks [list pin $value $data] $value \
          [::escan::read::box_centre [[$inst findITerm $data] getBBox]]
      }
    }
    lappend sinks [list port $::escan::model::port($c,out)] $near $::escan::model::port($c,out_xy)
    foreach {sink near xy} $sinks {
      lassign $sink kind name pin
      if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
      } else {
        set net [[[$block findInst $name] findITerm $pin] getNet]
      }
      array set endpoint [list $count,sink $sink $count,near $near $count,xy $xy \
                            $count,chain $c $count,net [NetName $net]]
      incr count
    }
  }
  set endpoint(count) $count
}

proc ::escan::reorder::EndpointNames {} {
  variable endpoint
  set owners {}
  for {set id 0} {$id < $endpoint(count)} {incr id} {
    dict set owners [SinkName $endpoint($id,sink)] $id
  }
  return $owners
}

# Put one hold cell ahead of an endpoint. A scan-data pin moves to a new
# net that the cell drives. A scan-out port stays on its net, and the cell
# drives that net.
proc ::escan::reorder::HoldCell {id master} {
  variable endpoint
  set pins [::escan::liberty::buffer_pins $master]
  set name [::escan::plan::NewName escan_hold_]
  set net [::escan::plan::NewName escan_net_]
  lassign $endpoint($id,sink) kind inst pin
  ::escan::journal::add inst_create $name $master
  if {$endpoint($id,near) ne ""} {
    ::escan::plan::Place $name $endpoint($id,near)
  } else {
    lassign $endpoint($id,xy) x y
    ::escan::journal::add inst_place $name [expr {round($x * $::escan::model::dbu)}] \
      [expr {round($y * $::escan::model::dbu)}] R0
  }
  ::escan::journal::add net_create $net
  if {$kind eq "port"} {

    # Keep the port on its net, which may bear the port's name, and move
    # the net's driver and other loads ahead of the hold cell instead
    set named $endpoint($id,net)
    lassign [::escan::plan::NetPins $named] others ports
    dict for {key drives} $others {
      set split [string last / $key]
      set other [string range $key 0 [expr {$split - 1}]]
      set other_pin [string range $key [expr {$split + 1}] end]
      ::escan::plan::Disconnect $other $other_pin [expr {!$drives}]
      ::escan::plan::Connect $other $other_pin $net [expr {!$drives}]
    }
    foreach port $ports {
      if {$port ne $inst} {
        ::escan::plan::PortDisconnect $port
        ::escan::plan::PortConnect $port $net
      }
    }
    ::escan::plan::Connect $name [dict get $pins in] $net
    ::escan::plan::Connect $name [dict get $pins out] $named 0
    set net $named
  } else {
    ::escan::plan::Connect $name [dict get $pins in] $endpoint($id,net)
    ::escan::plan::Connect $name [dict get $pins out] $net 0
    ::escan::plan::Disconnect $inst $pin
    ::escan::plan::Connect $inst $pin $net
  }
  set endpoint($id,net) $net
  lappend ::escan::model::chain($endpoint($id,chain),hold_cells) $name
  ::escan::margin::add_hold_cell [SinkName $endpoint($id,sink)] $name
  return $name
}

# Why a hold cell cannot go ahead of a scan-out port, or empty. Every pin of
# the port's net but the port itself moves ahead of the cell, so none of
# them may belong to a dont-touch cell, and an input port must not leave a
# net that may bear its name.
proc ::escan::reorder::PortNetFixed {net port} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      return "dont-touch cell"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $port && [$bterm getIoType] ne "OUTPUT"} {
      return "scan-in port on its net"
    }
  }
  return ""
}

# Scan endpoints still below the margin, with the reason each stays open
proc ::escan::reorder::Unfixed {timing reasons} {
  variable hold_rounds
  set worst {}
  foreach corner {slow fast} {
    dict for {name values} [dict get $timing ends "min $corner"] {
      set slack [lindex $values 0]
      if {$slack < [::escan::margin::endpoint $name] && (![dict exists $worst $name] || $slack < [dict get $worst $name])} {
        dict set worst $name $slack
      }
    }
  }
  set result {}
  dict for {name slack} $worst {
    if {[dict exists $reasons $name]} {
      set reason [dict get $reasons $name]
    } else {
      set reason "below the hold margin after $hold_rounds rounds of hold cells"
    }
    lappend result [list $name "[format %.3f $slack] ns, $reason"]
  }
  return $result
}

proc ::escan::reorder::Legalise {names} {
  variable batches
  set block [::escan::block]
  set new {}
  foreach name $names {
    dict set new $name 1
  }

  # Hold every other cell in place; dpl moves only PLACED cells
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "escan: the hold cells could not be legalised: $message" {} {ESCAN INTERNAL}
  }

  # Record the legal places, so that a replay lands on the same ones
  set places {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend places [list inst_place $name {*}[$inst getLocation] [$inst getOrient]]
  }
  lappend batches $places
}
