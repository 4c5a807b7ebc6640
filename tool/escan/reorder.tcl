# Reorder command

namespace eval ::escan::reorder {
  # Hold shortfall is priced as wire: 0.1 ns short costs as much as 10 um
  variable hold_um_per_ns 100.0
  variable neighbours 12
  variable passes 8
  variable hold_rounds 4

  # Items of the chains: ports, latches and blocks of cells
  variable item
  variable items 0
  variable section
  variable length
  variable limits
  variable margin 0.05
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
  set timing [Time [dict keys [ItemSinks]]]
  LogHold before [HoldList $timing]
  Measure $timing
  dict set times timing [::escan::seconds_since $step]

  # Reorder on the arrays alone
  set step [::escan::now]
  set changed [Optimise [dict get $options -seed]]
  dict set times optimise [::escan::seconds_since $step]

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

# Read the chains back from the netlist, check them against the SCANDEF
# and lay them out as items
proc ::escan::reorder::Trace {spec scandef} {
  upvar #0 ::escan::model::cell cell
  variable item
  variable items 0
  variable section
  variable length
  variable limits
  array unset item
  array unset section
  array unset length
  array set item {}
  array set section {}
  array set length {}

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
    set bterm [$block findBTerm $::escan::model::port($c,in)]
    set previous [NewItem in $c [list point $::escan::model::port($c,in_xy)] ""]
    set item($previous,glue_out) [expr {[NetDontTouch [$bterm getNet]]}]
    set first $previous
    set key ""

    foreach element [dict get [lindex $traced $c] elements] {
      lassign $element kind name
      if {$kind eq "latch"} {
        set inst [$block findInst $name]
        set data [$inst findITerm [dict get $latch_pins data]]
        set out [$inst findITerm [dict get $latch_pins out]]
        set id [NewItem latch $c [list point [::escan::read::box_centre [$out getBBox]]] \
                  [::escan::read::box_centre [$data getBBox]]]
        set item($id,name) $name
        set item($id,sink) [list pin $name [dict get $latch_pins data]]
        set item($id,sink_net) [NetName [$data getNet]]

        # The launching cell keeps its latch, so that link never moves
        set item($previous,glue_out) 1
        set item($id,glue_in) 1
        Link $previous $id
        set previous $id
        set key ""
        continue
      }

      set i $::escan::model::id($name)
      set inst [$block findInst $name]
      set in_net [[$inst findITerm $cell($i,in)] getNet]
      if {$key ne $cell($i,key) || $item($previous,kind) eq "latch"} {
        incr sections
        set key $cell($i,key)
        set section($sections,count) 0
      }
      set id [NewItem block $c {} $cell($i,in_xy)]
      set item($id,cells) [list $i]
      set item($id,key) $cell($i,key)
      set item($id,section) $sections
      set item($id,sink) [list pin $name $cell($i,in)]
      set item($id,sink_net) [NetName $in_net]
      incr section($sections,count)
      incr length($c)
      if {$cell($i,dont_touch) || [NetDontTouch $in_net]} {
        set item($id,glue_in) 1
        set item($previous,glue_out) 1
      }
      if {$cell($i,dont_touch)} {
        set item($id,glue_out) 1
      }
      Link $previous $id
      set previous $id
    }

    set bterm [$block findBTerm $::escan::model::port($c,out)]
    set id [NewItem out $c {} $::escan::model::port($c,out_xy)]
    set item($id,sink) [list port $::escan::model::port($c,out)]
    set item($id,sink_net) [NetName [$bterm getNet]]
    if {[NetDontTouch [$bterm getNet]]} {
      set item($id,glue_in) 1
      set item($previous,glue_out) 1
    }
    Link $previous $id
    set item($c,first) $first
  }

  # Give every driver its tap: the net on its successor's sink pin
  for {set id 0} {$id < $items} {incr id} {
    set next $item($id,next)
    if {$next eq ""} {
      continue
    }
    set item($id,tap) $item($next,sink_net)
    if {[NetDontTouch [$block findNet $item($id,tap)]]} {
      set item($id,glue_out) 1
      set item($next,glue_in) 1
    }
    if {$item($id,kind) eq "block"} {
      set item($id,drive) [TapBoxes $block $id $item($next,sink)]
    }
  }

  Blocks
  Elements
  set lengths [lmap c [lsort -integer [array names length]] {set length($c)}]
  set limits [list [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

proc ::escan::reorder::NewItem {kind chain drive sink_xy} {
  variable item
  variable items
  set id $items
  incr items
  array set item [list $id,kind $kind $id,chain $chain $id,drive $drive \
                    $id,sink_xy $sink_xy $id,prev "" $id,next "" $id,glue_in 0 \
                    $id,glue_out 0 $id,cells {} $id,key "" $id,section "" \
                    $id,arrival "" $id,required "" $id,sink "" $id,sink_net "" $id,tap ""]
  return $id
}

proc ::escan::reorder::Link {a b} {
  variable item
  set item($a,next) $b
  set item($b,prev) $a
}

proc ::escan::reorder::NetName {net} {
  return [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
}

proc ::escan::reorder::NetDontTouch {net} {
  return [expr {$net ne "NULL" && $net ne "" && [$net isDoNotTouch]}]
}

# Boxes of the spanning tree of a tap net, less the sink that the link
# feeds now, since that pin moves with the link
proc ::escan::reorder::TapBoxes {block id sink} {
  variable item
  set net [$block findNet $item($id,tap)]
  set cell [lindex $item($id,cells) end]
  set points [list $::escan::model::cell($cell,out_xy)]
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

# Merge neighbouring cells that must stay together: glued links, runs of
# one segment and, unless the order is interleaved, runs of one gate
proc ::escan::reorder::Blocks {} {
  upvar #0 ::escan::model::cell cell
  variable item
  variable items
  variable section
  set interleaved [expr {[::escan::units::gating_order] eq "interleaved"}]

  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $item($item($c,first),next)
    while {$item($id,kind) ne "out"} {
      set next $item($id,next)
      if {$item($id,kind) ne "block" || $item($next,kind) ne "block"} {
        set id $next
        continue
      }
      set a [lindex $item($id,cells) end]
      set b [lindex $item($next,cells) 0]
      set join [expr {$item($id,glue_out) || $item($next,glue_in)}]
      if {$cell($a,segment) ne "" && $cell($a,segment) eq $cell($b,segment)} {
        set join 1
      }
      if {!$interleaved && $cell($a,gate) ne "" && $cell($a,gate) eq $cell($b,gate)
          && $cell($a,segment) eq "" && $cell($b,segment) eq ""} {
        set join 1
      }
      if {!$join} {
        set id $next
        continue
      }

      # Fold the next block into this one. A block that spans two sections
      # stays where it is.
      lappend item($id,cells) {*}$item($next,cells)
      foreach field {glue_out tap drive} {
        set item($id,$field) $item($next,$field)
      }
      if {$item($next,section) eq $item($id,section)} {
        incr section($item($id,section),count) -1
      } else {
        set item($id,key) ""
      }
      Link $id $item($next,next)
      set item($next,kind) gone
    }
  }

  # Record the blocks as the units of the report
  set unit 0
  array unset ::escan::model::unit
  for {set id 0} {$id < $items} {incr id} {
    if {$item($id,kind) eq "block"} {
      set ::escan::model::unit($unit,cells) $item($id,cells)
      set ::escan::model::unit($unit,runs) {}
      incr unit
      set item($id,size) [llength $item($id,cells)]
      set item($id,movable) [expr {!$item($id,glue_in) && !$item($id,glue_out) && $item($id,key) ne ""}]
    }
  }
  set ::escan::model::units $unit
}

# Timing

# Time the shift mode in a child OpenROAD process on a copy of the
# database. The session keeps its own constraints untouched, because the
# flow's timing repair follows in it, and because OpenSTA cannot drop an
# input delay that has a reference pin, which the shift SDC would need.
proc ::escan::reorder::Time {names} {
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

  # Time every endpoint, keeping the sinks asked for
  set wanted {}
  foreach name [dict get $request sinks] {
    dict set wanted $name 1
  }
  set ends {}
  foreach {delay corner} {min fast min slow max slow} {
    if {[dict size $wanted] == 0} {
      break
    }
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                        -group_path_count 100000000 -endpoint_path_count 1] {
      set name [lindex [EndName $path_end] 0]
      if {[dict exists $wanted $name]} {
        dict set found $name [list [expr {[$path_end slack] * 1e9}] \
                                [expr {[$path_end data_arrival_time] * 1e9}] \
                                [expr {[$path_end data_required_time] * 1e9}]]
      }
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

proc ::escan::reorder::ItemSinks {} {
  variable item
  variable items
  set owners {}
  for {set id 0} {$id < $items} {incr id} {
    if {$item($id,kind) in {block latch out}} {
      dict set owners [SinkName $item($id,sink)] $id
    }
  }
  return $owners
}

# Keep the arrival at each tap and the hold requirement at each sink, at
# the fast corner, so that the optimiser prices hold without the timer
proc ::escan::reorder::Measure {timing} {
  variable item
  set owners [ItemSinks]
  set ends [dict get $timing ends {min fast}]
  set known 0
  dict for {name id} $owners {
    if {![dict exists $ends $name]} {
      continue
    }
    lassign [dict get $ends $name] slack arrival required
    set item($id,required) $required
    set item($item($id,prev),arrival) $arrival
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

# Optimiser

proc ::escan::reorder::Cost {a b} {
  variable item
  variable hold_um_per_ns
  lassign $item($b,sink_xy) x y
  lassign $item($a,drive) kind value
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
  set arrival $item($a,arrival)
  set required $item($b,required)
  if {$arrival ne "" && $required ne ""} {
    set short [expr {[::escan::margin::link $a $b] - ($arrival - $required)}]
    if {$short > 0} {
      set wire [expr {$wire + $hold_um_per_ns * $short}]
    }
  }
  return $wire
}

# Cost of inserting X between A and B, against the link A to B
proc ::escan::reorder::InsertCost {x a b} {
  return [expr {[Cost $a $x] + [Cost $x $b] - [Cost $a $b]}]
}

# Can X land between A and B: the link is free, and X joins a section of
# its own clock key
proc ::escan::reorder::Landing {x a b} {
  variable item
  if {$a eq "" || $b eq "" || $item($a,glue_out) || $item($b,glue_in)} {
    return ""
  }
  if {$item($a,kind) eq "block" && $item($a,key) eq $item($x,key)} {
    return $item($a,section)
  }
  if {$item($b,kind) eq "block" && $item($b,key) eq $item($x,key)} {
    return $item($b,section)
  }
  return ""
}

proc ::escan::reorder::Fits {x chain} {
  variable item
  variable length
  variable limits
  set from $item($x,chain)
  if {$from == $chain} {
    return 1
  }
  set size $item($x,size)
  lassign $limits low high
  return [expr {$length($from) - $size >= $low && $length($chain) + $size <= $high}]
}

proc ::escan::reorder::Unlink {x} {
  variable item
  Link $item($x,prev) $item($x,next)
  set item($x,prev) ""
  set item($x,next) ""
}

proc ::escan::reorder::Place {x a section_id} {
  variable item
  variable length
  variable section
  set b $item($a,next)
  set from $item($x,chain)
  set to $item($a,chain)
  incr length($from) -$item($x,size)
  incr length($to) $item($x,size)
  incr section($item($x,section),count) -1
  incr section($section_id,count)
  set item($x,chain) $to
  set item($x,section) $section_id
  Link $a $x
  Link $x $b
}

proc ::escan::reorder::Optimise {seed} {
  upvar #0 ::escan::model::cell cell
  variable item
  variable items
  variable section
  variable neighbours
  variable passes

  # Find each block's nearest blocks of the same clock key
  ::escan::cost::prepare
  set owner {}
  set by_key {}
  for {set id 0} {$id < $items} {incr id} {
    if {$item($id,kind) ne "block"} {
      continue
    }
    foreach i $item($id,cells) {
      dict set owner $i $id
    }
    if {$item($id,key) ne ""} {
      dict lappend by_key $item($id,key) {*}$item($id,cells)
    }
  }
  array set near {}
  dict for {key ids} $by_key {
    foreach i $ids found [::escan::cluster::knn $ids [expr {2 * $neighbours}]] {
      set x [dict get $owner $i]
      foreach j $found {
        set y [dict get $owner $j]
        if {$y == $x} {
          continue
        }
        if {![info exists near($x)]} {
          set near($x) {}
        }
        if {$y ni $near($x) && [llength $near($x)] < 2 * $neighbours} {
          lappend near($x) $y
        }
      }
    }
  }

  set order {}
  for {set id 0} {$id < $items} {incr id} {
    if {$item($id,kind) eq "block" && $item($id,movable)} {
      lappend order $id
    }
  }
  expr {srand($seed)}
  set before [Total]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gained 0.0
    set moves 0
    foreach x [Shuffle $order] {
      if {![info exists near($x)]} {
        continue
      }
      set p $item($x,prev)
      set n $item($x,next)
      set removal [expr {[Cost $p $x] + [Cost $x $n] - [Cost $p $n]}]
      set best 1e-6
      set choice {}

      # Try a move next to each near block
      if {$section($item($x,section),count) > 1} {
        foreach y $near($x) {
          foreach a [list $y $item($y,prev)] {
            set b $item($a,next)
            if {$a == $x || $b == $x || $a eq "" || $b eq ""} {
              continue
            }
            set landing [Landing $x $a $b]
            if {$landing eq "" || ![Fits $x $item($a,chain)]} {
              continue
            }
            set gain [expr {$removal - [InsertCost $x $a $b]}]
            if {$gain > $best} {
              set best $gain
              set choice [list move $a $landing]
            }
          }
        }
      }

      # Try a swap with each near block of the same size
      foreach y $near($x) {
        if {!$item($y,movable) || $item($y,size) != $item($x,size)
            || $item($y,key) ne $item($x,key) || $item($x,next) == $y || $item($y,next) == $x} {
          continue
        }
        set q $item($y,prev)
        set r $item($y,next)
        set now [expr {[Cost $p $x] + [Cost $x $n] + [Cost $q $y] + [Cost $y $r]}]
        set then [expr {[Cost $p $y] + [Cost $y $n] + [Cost $q $x] + [Cost $x $r]}]
        set gain [expr {$now - $then}]
        if {$gain > $best} {
          set best $gain
          set choice [list swap $y]
        }
      }

      switch -- [lindex $choice 0] {
        move {
          lassign $choice kind a landing
          Unlink $x
          Place $x $a $landing
        }
        swap {
          set y [lindex $choice 1]
          set q $item($y,prev)
          set r $item($y,next)
          set section_x $item($x,section)
          set chain_x $item($x,chain)
          Unlink $x
          Unlink $y
          Link $p $y
          Link $y $n
          Link $q $x
          Link $x $r
          set item($x,section) $item($y,section)
          set item($y,section) $section_x
          set item($x,chain) $item($y,chain)
          set item($y,chain) $chain_x
        }
        default {
          continue
        }
      }
      set gained [expr {$gained + $best}]
      incr moves
    }
    ::escan::log "reorder: pass $pass moved $moves blocks, cost down [format %.1f $gained]"
    if {$moves == 0} {
      break
    }
  }
  set after [Total]
  ::escan::log "reorder: cost [format %.1f $before] before, [format %.1f $after] after, hold priced at\
    $::escan::reorder::hold_um_per_ns um/ns"

  set wire [Elements]
  ::escan::log "reorder: scan wire estimate [format %.1f [lindex $wire 0]] um before and\
    [format %.1f [lindex $wire 1]] um after, pin-to-pin [format %.1f [lindex $wire 2]] um before and\
    [format %.1f [lindex $wire 3]] um after"

  set changed 0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $item($c,first)
    while {$item($id,kind) ne "out"} {
      set next $item($id,next)
      if {$item($next,sink_net) ne $item($id,tap)} {
        incr changed
      }
      set id $next
    }
  }
  return $changed
}

# Write the item order into the model's chains, and return the link cost
# and pin-to-pin totals of the order before and after
proc ::escan::reorder::Elements {} {
  variable item
  set totals {0.0 0.0 0.0 0.0}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set before {cost 0.0 manhattan 0.0}
    if {[info exists ::escan::model::chain($c,elements)]} {
      set before [::escan::cost::chain_totals $c]
    }
    set elements {}
    set id $item($c,first)
    while {$item($id,kind) ne "out"} {
      set id $item($id,next)
      switch -- $item($id,kind) {
        latch { lappend elements [list latch $item($id,name)] }
        block {
          foreach i $item($id,cells) {
            lappend elements [list cell $i]
          }
        }
      }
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

proc ::escan::reorder::Shuffle {list} {
  set keyed {}
  foreach value $list {
    lappend keyed [list [expr {rand()}] $value]
  }
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc ::escan::reorder::Total {} {
  variable item
  set total 0.0
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $item($c,first)
    while {$item($id,kind) ne "out"} {
      set total [expr {$total + [Cost $id $item($id,next)]}]
      set id $item($id,next)
    }
  }
  return $total
}

# Edits

# Move every sink whose driver changed onto its new driver's tap. All pins
# leave their old nets before any joins a new one, so that no net ever
# holds two scan loads.
proc ::escan::reorder::PlanLinks {} {
  variable item
  variable items
  set moves {}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set id $item($c,first)
    while {$item($id,kind) ne "out"} {
      set next $item($id,next)
      if {$item($next,sink_net) ne $item($id,tap)} {
        lappend moves $next $item($id,tap)
      }
      set id $next
    }
  }
  foreach {id net} $moves {
    lassign $item($id,sink) kind name pin
    if {$kind eq "port"} {
      ::escan::plan::PortDisconnect $name
    } else {
      ::escan::plan::Disconnect $name $pin
    }
  }
  foreach {id net} $moves {
    lassign $item($id,sink) kind name pin
    if {$kind eq "port"} {
      ::escan::plan::PortConnect $name $net
    } else {
      ::escan::plan::Connect $name $pin $net
    }
    set item($id,sink_net) $net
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
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set ::escan::model::chain($c,hold_cells) {}
  }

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

# Put one hold cell ahead of an endpoint, on a new net that drives only
# the endpoint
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
  ::escan::plan::Connect $name [dict get $pins in] $endpoint($id,net)
  ::escan::plan::Connect $name [dict get $pins out] $net 0
  if {$kind eq "port"} {
    ::escan::plan::PortDisconnect $inst
    ::escan::plan::PortConnect $inst $net
  } else {
    ::escan::plan::Disconnect $inst $pin
    ::escan::plan::Connect $inst $pin $net
  }
  set endpoint($id,net) $net
  lappend ::escan::model::chain($endpoint($id,chain),hold_cells) $name
  ::escan::margin::add_hold_cell [SinkName $endpoint($id,sink)] $name
  return $name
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
