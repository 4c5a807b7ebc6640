# Check command

namespace eval ::escan::check {
  # Roles of masters on the scan path, keyed by master name
  variable scan_in
  variable scan_out
  variable latch_data
  variable latch_out
  variable latch_enable
  variable pass
  variable lockup_master ""
  variable out_ports {}
  # Results of the current run
  variable failures {}
  variable open_items {}
  variable unchecked {}
  variable sections {}
  variable crossings {}
}

proc ::escan::check::reset {} {
  foreach name {scan_in scan_out latch_data latch_out latch_enable pass} {
    variable $name
    array unset $name
    array set $name {}
  }
  variable failures {}
  variable open_items {}
  variable unchecked {}
  variable out_ports {}
  variable sections {}
  variable crossings {}
}

proc ::escan::check::failure {message} {
  variable failures
  lappend failures $message
}

proc ::escan::check::open_item {kind object reason} {
  variable open_items
  lappend open_items [dict create kind $kind object $object reason $reason]
}

proc ::escan::check::run {args} {
  set start [::escan::now]
  set times {}
  reset

  # Read and check every input
  set options [::escan::parse_options check $args]
  set have_slow [dict exists $options -slow_liberty]
  set have_fast [dict exists $options -fast_liberty]
  if {$have_slow != $have_fast} {
    ::escan::fail option "check needs both -slow_liberty and -fast_liberty, or neither"
  }
  set with_liberty $have_slow
  if {[dict exists $options -shift_sdc] && !$with_liberty} {
    ::escan::fail option "check times -shift_sdc only with both Liberty lists"
  }
  set spec [::escan::spec::read [dict get $options -spec]]
  set block [::escan::block]

  set step [::escan::now]
  if {$with_liberty} {
    ::escan::log "check: reading Liberty"
    ::escan::liberty::load [dict get $options -slow_liberty] [dict get $options -fast_liberty]
  }
  dict set times liberty [::escan::seconds_since $step]

  set step [::escan::now]
  set scandef_path [dict get $options -scandef]
  set scandef [::escan::scandef::read $scandef_path]
  if {[dict get $scandef design] ne [$block getName]} {
    ::escan::fail scandef "SCANDEF $scandef_path describes design [dict get $scandef design], not [$block getName]"
  }
  check_scandef_names $block $scandef

  if {$with_liberty} {
    ::escan::read::model $spec check
    learn_from_liberty $spec
  } else {
    learn_from_scandef $block $spec $scandef
  }
  dict set times read [::escan::seconds_since $step]

  if {[dict exists $options -out]} {
    ::escan::make_out_dir [dict get $options -out]
  }

  # Trace the chains through the netlist
  set step [::escan::now]
  set chains [trace_all $block $spec]
  compare_scandef $chains $scandef
  set summary [lengths $chains $spec $with_liberty]
  if {$with_liberty} {
    set links [check_links $block $chains]
    check_pieces $scandef [dict get $spec max_length]
    check_cover $chains
  } else {
    set links {}
    variable unchecked
    lappend unchecked "clock keys, lockup latches, SCANDEF partitions and segments (no Liberty given)"
  }
  dict set times trace [::escan::seconds_since $step]

  # Time the shift mode
  set hold {}
  set timing_notes {}
  if {[dict exists $options -shift_sdc]} {
    set step [::escan::now]
    lassign [time_shift $block $options] hold timing_notes
    dict set times timing [::escan::seconds_since $step]
  }
  set classes {}
  foreach item $hold {
    dict incr classes "[dict get $item class] at the [dict get $item corner] corner"
  }
  dict for {class count} $classes {
    failure "$count shift-mode hold endpoints below zero, $class"
  }
  if {[dict exists $options -func_sdc]} {
    lappend timing_notes "the functional SDC is not used by check"
  }
  dict set times total [::escan::seconds_since $start]

  # Report
  variable failures
  variable unchecked
  set passed [expr {[llength $failures] == 0 && [llength $unchecked] == 0}]
  set result [dict create design [$block getName] spec $spec scandef $scandef_path \
                chains $chains summary $summary links $links hold $hold notes $timing_notes \
                runtime $times pass $passed timed [dict exists $options -shift_sdc]]
  set text [text_report $result]

  # Print a line at a time. OpenROAD's console repeats bytes at the 4 KB
  # mark of a longer single write, while a file channel is unaffected.
  foreach line [split [string trimright $text \n] \n] {
    puts $line
  }
  set files [dict create pass $passed]
  if {[dict exists $options -out]} {
    set out [dict get $options -out]
    write_file [file join $out check.rpt] $text
    write_file [file join $out check.json] [json_report $result]
    dict set files report [file join $out check.rpt]
    dict set files json [file join $out check.json]
  }
  return $files
}

proc ::escan::check::write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Every instance, pin and port that the SCANDEF names must exist
proc ::escan::check::check_scandef_names {block scandef} {
  set path [dict get $scandef design]
  foreach piece [dict get $scandef pieces] {
    set name [dict get $piece name]
    foreach key {start stop} {
      set element [dict get $piece $key]
      if {[lindex $element 0] eq "PIN"} {
        if {[$block findBTerm [lindex $element 1]] eq "NULL"} {
          ::escan::fail scandef "SCANDEF chain $name names port [lindex $element 1], which the design lacks"
        }
        continue
      }
      lassign $element inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        ::escan::fail scandef "SCANDEF chain $name names instance $inst_name, which the design lacks"
      }
      if {$pin ne "" && [$inst findITerm $pin] eq "NULL"} {
        ::escan::fail scandef "SCANDEF chain $name names pin $inst_name $pin, which the design lacks"
      }
    }
    foreach inst_name [dict get $piece cells] pins [dict get $piece pins] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        ::escan::fail scandef "SCANDEF chain $name names instance $inst_name, which the design lacks"
      }
      foreach pin $pins {
        if {$pin ne "" && [$inst findITerm $pin] eq "NULL"} {
          ::escan::fail scandef "SCANDEF chain $name names pin $inst_name $pin, which the design lacks"
        }
      }
    }
  }
}

proc ::escan::check::learn_from_liberty {spec} {
  variable scan_in
  variable scan_out
  variable latch_data
  variable latch_out
  variable latch_enable
  variable pass
  variable lockup_master
  variable out_ports

  foreach master [::escan::liberty::cells slow] {
    set pins [::escan::read::scan_of $master]
    if {$pins ne ""} {
      set scan_in($master) [dict get $pins in]
      set scan_out($master) [dict get $pins out]
    }
    set buffer [::escan::liberty::buffer_pins $master]
    if {$buffer ne ""} {
      set pass($master) $buffer
    }
  }
  set lockup_master [dict get $spec lockup_cell]
  set latch [::escan::liberty::latch_pins $lockup_master]
  if {$latch eq ""} {
    ::escan::fail spec "lockup cell $lockup_master is not a latch in Liberty"
  }
  set latch_data($lockup_master) [dict get $latch data]
  set latch_out($lockup_master) [dict get $latch out]
  set latch_enable($lockup_master) [dict get $latch enable]
  set out_ports $::escan::model::scan_out_ports
}

# Without Liberty, the scan pins of each master come from the SCANDEF, and
# any cell with one signal input and one signal output passes the scan
# data on.
proc ::escan::check::learn_from_scandef {block spec scandef} {
  variable scan_in
  variable scan_out
  variable latch_data
  variable latch_out
  variable pass
  variable lockup_master
  variable out_ports

  set chains [dict get $spec chains]
  set exists ::escan::read::port_exists
  set in_ports [::escan::spec::port_list [dict get $spec scan_in] $chains $exists]
  set out_ports [::escan::spec::port_list [dict get $spec scan_out] $chains $exists]
  foreach name [concat $in_ports $out_ports] {
    ::escan::read::find_port $block $name scan
  }
  set ::escan::model::scan_in_ports $in_ports
  set ::escan::model::scan_out_ports $out_ports
  set ::escan::model::chains $chains
  set ::escan::model::max_length [dict get $spec max_length]

  foreach piece [dict get $scandef pieces] {
    foreach inst_name [dict get $piece cells] pins [dict get $piece pins] {
      set master [[[$block findInst $inst_name] getMaster] getName]
      lassign $pins in out
      if {$in ne ""} { set scan_in($master) $in }
      if {$out ne ""} { set scan_out($master) $out }
    }
  }
  set lockup_master [dict get $spec lockup_cell]
  foreach piece [dict get $scandef pieces] {
    foreach {key side} {start out stop data} {
      lassign [dict get $piece $key] inst_name pin
      if {$inst_name eq "PIN" || $pin eq ""} {
        continue
      }
      set master [[[$block findInst $inst_name] getMaster] getName]
      if {$master eq $lockup_master} {
        if {$side eq "out"} {
          set latch_out($master) $pin
        } else {
          set latch_data($master) $pin
        }
      }
    }
  }
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    lappend masters {*}[$library getMasters]
  }
  foreach master $masters {
    set inputs {}
    set outputs {}
    set other 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      switch -- [$mterm getIoType] {
        INPUT { lappend inputs [$mterm getName] }
        OUTPUT { lappend outputs [$mterm getName] }
        default { set other 1 }
      }
    }
    if {!$other && [llength $inputs] == 1 && [llength $outputs] == 1
        && ![$master isSequential]} {
      set pass([$master getName]) [dict create kind buffer in [lindex $inputs 0] out [lindex $outputs 0]]
    }
  }
}

# Scan loads of a net, seen forward through buffers and inverters: a list
# of {kind name parity buffers}, kind being cell, latch or port
proc ::escan::check::forward {net} {
  variable scan_in
  variable latch_data
  variable pass
  variable out_ports
  set found {}
  set queue [list [list $net 0 {}]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity buffers
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] in $out_ports} {
        lappend found [list port [$bterm getName] $parity $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[info exists scan_in($master)] && $pin eq $scan_in($master)} {
        lappend found [list cell [$inst getName] $parity $buffers]
      } elseif {[info exists latch_data($master)] && $pin eq $latch_data($master)} {
        lappend found [list latch [$inst getName] $parity $buffers]
      } elseif {[info exists pass($master)] && $pin eq [dict get $pass($master) in]} {
        set out [$inst findITerm [dict get $pass($master) out]]
        set flip [expr {[dict get $pass($master) kind] eq "inverter"}]
        lappend queue [list [$out getNet] [expr {$parity ^ $flip}] \
                         [concat $buffers [list [$inst getName]]]]
      }
    }
  }
  return $found
}

# Follow one chain from its scan-in port. The result holds the elements in
# shift order, the cells passed on the link into each element and into the
# scan-out port, the buffers and inversions on the way, and the problem
# that stopped the trace, if any.
proc ::escan::check::trace_chain {block index in_port out_port} {
  variable scan_out
  variable latch_out
  set elements {}
  set vias {}
  set buffers 0
  set inversions 0
  set problem ""
  set end ""
  set visited {}
  set net [[$block findBTerm $in_port] getNet]
  set after "port $in_port"
  while {1} {
    if {$net eq "NULL"} {
      set problem "$after drives no net"
      break
    }
    set found [forward $net]
    if {[llength $found] == 0} {
      set problem "net [$net getName] after $after reaches no scan-data pin or scan-out port"
      break
    }
    if {[llength $found] > 1} {
      set names {}
      foreach item $found {
        lappend names "[lindex $item 0] [lindex $item 1]"
      }
      set problem "net [$net getName] after $after forks to [join $names {, }]"
      break
    }
    lassign [lindex $found 0] kind name parity via
    incr buffers [llength $via]
    incr inversions $parity
    lappend vias $via
    if {$kind eq "port"} {
      set end $name
      if {$name ne $out_port} {
        set problem "the chain from $in_port ends at $name, not at $out_port"
      }
      break
    }
    if {[dict exists $visited $name]} {
      set problem "the chain from $in_port reaches $name twice"
      break
    }
    dict set visited $name 1
    lappend elements [list $kind $name]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set pin [expr {$kind eq "cell" ? $scan_out($master) : $latch_out($master)}]
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set after "$name $pin"
  }
  if {$problem ne ""} {
    failure "chain $index: $problem"
  }
  set length 0
  set latches 0
  foreach element $elements {
    if {[lindex $element 0] eq "cell"} {
      incr length
    } else {
      incr latches
    }
  }
  return [dict create index $index scan_in $in_port scan_out $out_port end $end \
            elements $elements vias $vias length $length latches $latches buffers $buffers \
            inversions $inversions problem $problem]
}

proc ::escan::check::trace_all {block spec} {
  set chains {}
  set owner {}
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    set in_port [lindex $::escan::model::scan_in_ports $c]
    set out_port [lindex $::escan::model::scan_out_ports $c]
    set chain [trace_chain $block $c $in_port $out_port]
    foreach element [dict get $chain elements] {
      set name [lindex $element 1]
      if {[dict exists $owner $name]} {
        failure "$name is on chains [dict get $owner $name] and $c"
      }
      dict set owner $name $c
    }
    ::escan::log "check: chain $c from $in_port: [dict get $chain length] cells,\
      [dict get $chain latches] latches"
    lappend chains $chain
  }
  return $chains
}

proc ::escan::check::compare_scandef {chains scandef} {
  set by_port {}
  foreach chain [dict get $scandef chains] {
    dict set by_port [dict get $chain scan_in] $chain
  }
  set ports {}
  foreach chain $chains {
    set index [dict get $chain index]
    set port [dict get $chain scan_in]
    lappend ports $port
    if {![dict exists $by_port $port]} {
      failure "chain $index: the SCANDEF has no chain from $port"
      continue
    }
    set expected [dict get [dict get $by_port $port] elements]
    if {[dict get [dict get $by_port $port] scan_out] ne [dict get $chain scan_out]} {
      failure "chain $index: the SCANDEF ends the chain from $port at\
        [dict get [dict get $by_port $port] scan_out], not [dict get $chain scan_out]"
    }
    set traced [dict get $chain elements]
    set count [expr {max([llength $expected], [llength $traced])}]
    for {set k 0} {$k < $count} {incr k} {
      set have [lindex $traced $k]
      set want [lindex $expected $k]
      if {$have ne $want} {
        set have [expr {$have eq "" ? "the end of the chain" : $have}]
        set want [expr {$want eq "" ? "the end of the chain" : $want}]
        failure "chain $index: element $k is $have in the netlist and $want in the SCANDEF"
        break
      }
    }
  }
  dict for {port chain} $by_port {
    if {$port ni $ports} {
      failure "SCANDEF chain [dict get $chain name] starts at $port, which is no scan-in port of the specification"
    }
  }
}

# Lengths, limit and balance. A chain may go over the limit, and the
# spread may exceed one, only where a segment longer than the limit or the
# target forces it.
proc ::escan::check::lengths {chains spec with_liberty} {
  set limit [dict get $spec max_length]
  set count [llength $chains]
  set total 0
  set lengths {}
  foreach chain $chains {
    lappend lengths [dict get $chain length]
    incr total [dict get $chain length]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set target [expr {($total + $count - 1) / $count}]

  set long_segments {}
  if {$with_liberty} {
    foreach segment $::escan::model::segments {
      dict set long_segments $segment [llength $::escan::model::segment($segment)]
    }
  }
  foreach chain $chains {
    set length [dict get $chain length]
    if {$length <= $limit} {
      continue
    }
    set reason ""
    dict for {segment size} $long_segments {
      if {$size > $limit && [chain_holds $chain $::escan::model::segment($segment)]} {
        set reason "segment $segment has $size flops"
      }
    }
    if {$reason eq ""} {
      failure "chain [dict get $chain index] has $length flops, over the limit of $limit"
    } else {
      open_item over_limit "chain [dict get $chain index]" $reason
    }
  }
  if {$longest - $shortest > 1} {
    set reason ""
    dict for {segment size} $long_segments {
      if {$size > $target} {
        set reason "segment $segment has $size flops, over the target of $target"
      }
    }
    if {$reason eq ""} {
      failure "chain lengths run from $shortest to $longest flops, more than one apart"
    } else {
      open_item balance "chains" "lengths $shortest to $longest: $reason"
    }
  }
  return [dict create chains $count chained $total min_length $shortest \
            max_length $longest target $target limit $limit]
}

proc ::escan::check::chain_holds {chain ids} {
  set names {}
  foreach element [dict get $chain elements] {
    dict set names [lindex $element 1] 1
  }
  foreach id $ids {
    if {![dict exists $names $::escan::model::cell($id,name)]} {
      return 0
    }
  }
  return 1
}

# Judge every link against the lockup table
proc ::escan::check::check_links {block chains} {
  variable latch_enable
  variable lockup_master
  set links {}
  set forced {}
  foreach chain $chains {
    set index [dict get $chain index]
    set previous ""
    set latch ""
    set crossings 0
    set sections {}
    foreach element [dict get $chain elements] {
      lassign $element kind name
      if {$kind eq "latch"} {
        set latch $name
        continue
      }
      set id $::escan::model::id($name)
      set key $::escan::model::cell($id,key)
      if {[llength $sections] == 0 || [lindex $sections end 0] ne $key} {
        lappend sections [list $key 1]
      } else {
        lset sections end 1 [expr {[lindex $sections end 1] + 1}]
      }
      if {$previous ne ""} {
        set need [needed $previous $id]
        set has [expr {$latch ne ""}]
        set from $::escan::model::cell($previous,name)
        if {$::escan::model::cell($previous,key) ne $key} {
          incr crossings
        }
        set problem ""
        switch -- $need {
          none {
            if {$has} {
              set problem "latch $latch where the lockup table asks for none"
            }
          }
          latch {
            if {!$has} {
              set problem "no lockup latch where the lockup table asks for one"
            }
          }
          forbidden {
            set same_segment [expr {$::escan::model::cell($previous,segment) ne ""
              && $::escan::model::cell($previous,segment) eq $::escan::model::cell($id,segment)}]
            if {!$same_segment} {
              set problem "rising to falling edge across trees, which only a segment may force"
            } elseif {!$has} {
              set problem "forced rising to falling link across trees without a lockup latch"
            } else {
              open_item forced_link "$from -> $name" \
                "segment $::escan::model::cell($id,segment) forces a rising to falling link across trees"
            }
          }
        }
        if {$has && $problem eq ""} {
          set problem [check_latch $block $latch $previous]
        }
        if {$problem ne ""} {
          failure "chain $index: link $from -> $name: $problem"
        }
        lappend links [dict create chain $index from $from to $name \
                         launch $::escan::model::cell($previous,key) capture $key \
                         latch $latch needed $need problem $problem]
      }
      set previous $id
      set latch ""
    }
    set cleaned {}
    foreach section $sections {
      lappend cleaned [dict create clock [lindex $section 0] length [lindex $section 1]]
    }
    dict set ::escan::check::sections $index $cleaned
    dict set ::escan::check::crossings $index $crossings
  }
  return $links
}

# Element the lockup table asks for between two cells: none, latch or
# forbidden (rising to falling across trees)
proc ::escan::check::needed {from to} {
  set root_a $::escan::model::cell($from,root)
  set root_b $::escan::model::cell($to,root)
  set edge_a $::escan::model::cell($from,edge)
  set edge_b $::escan::model::cell($to,edge)
  if {$edge_a eq "fall" && $edge_b eq "rise"} {
    return none
  }
  if {$root_a eq $root_b && $edge_a eq $edge_b} {
    return none
  }
  if {$edge_a eq "rise" && $edge_b eq "fall" && $root_a ne $root_b} {
    return forbidden
  }
  return latch
}

# A lockup latch must be clocked from the launching cell's tree and have
# its reset tied high
proc ::escan::check::check_latch {block latch from} {
  variable latch_enable
  set inst [$block findInst $latch]
  set master [[$inst getMaster] getName]
  set enable [$inst findITerm $latch_enable($master)]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    return "latch $latch has no clock"
  }
  set root [lindex [::escan::read::trace_clock [$enable getNet]] 0]
  if {$root ne $::escan::model::cell($from,root)} {
    return "latch $latch is clocked from $root, not from the launching tree $::escan::model::cell($from,root)"
  }
  set tie_master $::escan::model::tie_high_cell
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in [list $latch_enable($master) [dict get [::escan::liberty::latch_pins $master] data]]} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} {
      return "latch $latch pin $pin is not tied by a $tie_master"
    }
  }
  return ""
}

# Each SCANDEF piece holds one clock key, named by its partition, and
# carries the maximum length
proc ::escan::check::check_pieces {scandef limit} {
  foreach piece [dict get $scandef pieces] {
    set name [dict get $piece name]
    if {[llength [dict get $piece cells]] > 0 && [dict get $piece maxbits] ne $limit} {
      failure "SCANDEF chain $name has MAXBITS '[dict get $piece maxbits]', not the maximum length $limit"
    }
    set keys {}
    foreach cell_name [dict get $piece cells] {
      if {[info exists ::escan::model::id($cell_name)]} {
        dict set keys $::escan::model::cell($::escan::model::id($cell_name),key) 1
      }
    }
    set keys [dict keys $keys]
    if {[llength $keys] > 1} {
      failure "SCANDEF chain $name mixes clock keys [join $keys {, }]"
    } elseif {[llength $keys] == 1 && [dict get $piece partition] ne [lindex $keys 0]} {
      failure "SCANDEF chain $name has partition [dict get $piece partition] but its cells are on [lindex $keys 0]"
    }
  }
}

# Every cell that the specification keeps on a chain is on one, every
# excluded cell is on none, and every segment runs in its order
proc ::escan::check::check_cover {chains} {
  set where {}
  foreach chain $chains {
    set position 0
    foreach element [dict get $chain elements] {
      if {[lindex $element 0] eq "cell"} {
        dict set where [lindex $element 1] [list [dict get $chain index] $position]
        incr position
      }
    }
  }
  set missing {}
  for {set i 0} {$i < $::escan::model::cells} {incr i} {
    set name $::escan::model::cell($i,name)
    if {$::escan::model::cell($i,excluded)} {
      if {[dict exists $where $name]} {
        failure "$name is on chain [lindex [dict get $where $name] 0] but is excluded\
          ($::escan::model::cell($i,reason))"
      }
    } elseif {![dict exists $where $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    failure "[llength $missing] scan cells are on no chain, [lindex $missing 0] among them"
  }
  foreach segment $::escan::model::segments {
    set expected {}
    foreach id $::escan::model::segment($segment) {
      set name $::escan::model::cell($id,name)
      if {![dict exists $where $name]} {
        break
      }
      lassign [dict get $where $name] chain position
      if {[llength $expected] > 0 && [list $chain $position] ne $expected} {
        failure "segment $segment is broken at $name"
        break
      }
      set expected [list $chain [expr {$position + 1}]]
    }
  }
}

# Shift-mode hold at both corners. Returns {endpoints notes}; each endpoint
# below zero is a dict corner, endpoint, slack_ns, class, role. The shift
# mode is timed in a child OpenROAD process on a copy of the database, as
# reorder times it, so the session keeps its own constraints. OpenSTA cannot
# drop every constraint that the shift SDC sets, so a check in the session
# could not put them back.
proc ::escan::check::time_shift {block options} {
  variable out_ports
  set notes {}

  # Time in the -out folder, or in a temporary folder dropped afterwards
  if {[dict exists $options -out]} {
    set work [file join [dict get $options -out] timing]
    set temporary 0
  } else {
    set base [expr {[info exists ::env(TMPDIR)] && [file isdirectory $::env(TMPDIR)]
                    ? $::env(TMPDIR) : "/tmp"}]
    set work [file join $base escan_check_[pid]_[clock microseconds]]
    set temporary 1
  }
  if {[catch {::escan::reorder::TimingSetup $options $work} message]} {
    ::escan::fail file "cannot set up the shift timing folder '$work': $message"
  }
  foreach corner {slow fast} {
    if {[llength [dict get $::escan::reorder::request rc $corner]] != 4} {
      lappend notes "wire RC of [middle_layer $block] from the technology at the $corner corner,\
        since the session set none"
    }
  }
  # Keep a temporary folder only for an internal error, whose message names its log
  set failed [catch {::escan::reorder::Time {}} timing details]
  if {$temporary && (!$failed || [lrange [dict get $details -errorcode] 0 1] eq {ESCAN INPUT})} {
    file delete -force $work
  }
  if {$failed} {
    return -options $details $timing
  }
  lappend notes "shift mode timed in a separate process with propagated clocks, 5% early and late\
    derates and placement parasitics"

  # Class every endpoint below zero
  set endpoints {}
  set counts {slow 0 fast 0}
  foreach entry [dict get $timing hold] {
    lassign $entry corner name master pin_name role slack
    if {$master eq ""} {
      set class [expr {$name in $out_ports ? "scan_link" : "port"}]
    } elseif {[endpoint_is_scan $master $pin_name]} {
      set class scan_link
    } elseif {$role eq "hold" && $pin_name in [data_inputs $master]} {
      set class functional_input
    } else {
      set class other
    }
    lappend endpoints [dict create corner $corner endpoint $name \
                         slack_ns [format %.4f $slack] class $class role $role]
    dict incr counts $corner
  }
  foreach corner {slow fast} {
    ::escan::log "check: [dict get $counts $corner] shift-mode hold endpoints below zero at the $corner corner"
  }
  return [list $endpoints $notes]
}

proc ::escan::check::endpoint_is_scan {master pin_name} {
  variable scan_in
  variable latch_data
  return [expr {([info exists scan_in($master)] && $pin_name eq $scan_in($master))
                || ([info exists latch_data($master)] && $pin_name eq $latch_data($master))}]
}

proc ::escan::check::middle_layer {block} {
  set tech [[ord::get_db] getTech]
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set level [$layer getRoutingLevel]
      if {($low <= 0 || $level >= $low) && ($high <= 0 || $level <= $high)} {
        lappend layers [$layer getName]
      }
    }
  }
  if {[llength $layers] == 0} {
    ::escan::fail state "the technology has no routing layer"
  }
  return [lindex $layers [expr {[llength $layers] / 2}]]
}

# Functional data inputs of a flop or latch: the pins of its next state or
# data input, less its scan pins
proc ::escan::check::data_inputs {master} {
  set expression ""
  foreach key {next_state data_in} {
    if {[info exists ::escan::liberty::attr(slow,$master,$key)]} {
      append expression " " $::escan::liberty::attr(slow,$master,$key)
    }
  }
  set pins [::escan::liberty::scan_pins $master]
  set result {}
  foreach word [regexp -all -inline {[A-Za-z_][\w\[\]]*} $expression] {
    if {$word ni [dict values $pins] && $word ni $result} {
      lappend result $word
    }
  }
  return $result
}

proc ::escan::check::text_report {result} {
  variable failures
  variable open_items
  variable unchecked
  set summary [dict get $result summary]
  set lines {}
  lappend lines "escan check of [dict get $result design]"
  lappend lines "SCANDEF [dict get $result scandef]"
  lappend lines ""
  lappend lines [format "%-6s %-16s %-16s %7s %7s %7s %10s" chain scan_in scan_out length latches buffers inversions]
  foreach chain [dict get $result chains] {
    lappend lines [format "%-6s %-16s %-16s %7d %7d %7d %10d" [dict get $chain index] \
                     [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain length] \
                     [dict get $chain latches] [dict get $chain buffers] [dict get $chain inversions]]
  }
  lappend lines ""
  lappend lines "chained cells [dict get $summary chained], lengths [dict get $summary min_length]\
    to [dict get $summary max_length], target [dict get $summary target], limit [dict get $summary limit]"
  set latches 0
  foreach chain [dict get $result chains] {
    incr latches [dict get $chain latches]
  }
  lappend lines "lockup latches $latches, links checked [llength [dict get $result links]]"
  if {[llength [dict get $result hold]] > 0} {
    set classes {}
    foreach item [dict get $result hold] {
      dict incr classes "[dict get $item corner] [dict get $item class]"
    }
    lappend lines ""
    lappend lines "shift-mode hold endpoints below zero:"
    dict for {key count} $classes {
      lappend lines "  $key: $count"
    }
    foreach item [lsort -real -index 5 [dict get $result hold]] {
      lappend lines [format "  %-5s %9.4f %-16s %s" [dict get $item corner] \
                       [dict get $item slack_ns] [dict get $item class] [dict get $item endpoint]]
    }
  }
  foreach note [dict get $result notes] {
    lappend lines "note: $note"
  }
  if {[llength $open_items] > 0} {
    lappend lines ""
    lappend lines "open items:"
    foreach item $open_items {
      lappend lines "  [dict get $item kind] [dict get $item object]: [dict get $item reason]"
    }
  }
  if {[llength $failures] > 0} {
    lappend lines ""
    lappend lines "failures:"
    foreach message $failures {
      lappend lines "  $message"
    }
  }
  foreach item $unchecked {
    lappend lines "not checked: $item"
  }
  lappend lines ""
  set runtime {}
  dict for {step seconds} [dict get $result runtime] {
    lappend runtime "$step [format %.2f $seconds] s"
  }
  lappend lines "run time: [join $runtime {, }]"
  set hold_count [llength [dict get $result hold]]
  if {[dict get $result pass]} {
    lappend lines "CHECK PASS"
  } else {
    set reasons [concat $failures [lmap item $unchecked {string cat "not checked: " $item}]]
    if {[llength $reasons] > 1} {
      lappend lines "CHECK FAIL: [lindex $reasons 0] (and [expr {[llength $reasons] - 1}] more)"
    } else {
      lappend lines "CHECK FAIL: [lindex $reasons 0]"
    }
  }
  return "[join $lines \n]\n"
}

# JSON output

proc ::escan::check::json_string {text} {
  set map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t}
  set text [string map $map $text]
  regsub -all {[\x00-\x1f]} $text {} text
  return "\"$text\""
}

proc ::escan::check::json_value {value} {
  if {[string is entier -strict $value] || ([string is double -strict $value]
      && ![string match -nocase *n* $value])} {
    return $value
  }
  return [json_string $value]
}

proc ::escan::check::json_object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "[json_string $key]: $value"
  }
  return "\{[join $items {, }]\}"
}

proc ::escan::check::json_list {items} {
  return "\[[join $items {, }]\]"
}

proc ::escan::check::json_report {result} {
  variable failures
  variable open_items
  variable unchecked
  set spec [dict get $result spec]
  set summary [dict get $result summary]

  set chain_items {}
  foreach chain [dict get $result chains] {
    set index [dict get $chain index]
    set section_items {}
    if {[info exists ::escan::check::sections] && [dict exists $::escan::check::sections $index]} {
      foreach section [dict get $::escan::check::sections $index] {
        lappend section_items [json_object [list clock [json_string [dict get $section clock]] \
                                              length [dict get $section length]]]
      }
      set crossings [dict get $::escan::check::crossings $index]
    } else {
      set crossings null
    }
    set cells {}
    set latches {}
    foreach element [dict get $chain elements] {
      if {[lindex $element 0] eq "cell"} {
        lappend cells [json_string [lindex $element 1]]
      } else {
        lappend latches [json_string [lindex $element 1]]
      }
    }
    set problem [dict get $chain problem]
    lappend chain_items [json_object [list \
      name [json_string "chain$index"] \
      scan_in [json_string [dict get $chain scan_in]] \
      scan_out [json_string [dict get $chain scan_out]] \
      length [dict get $chain length] \
      sections [json_list $section_items] \
      crossings $crossings \
      lockup_latches [dict get $chain latches] \
      buffers [dict get $chain buffers] \
      inversions [dict get $chain inversions] \
      traced [expr {$problem eq "" ? "true" : "false"}] \
      problem [expr {$problem eq "" ? "null" : [json_string $problem]}] \
      cells [json_list $cells] \
      latches [json_list $latches]]]
  }

  set link_items {}
  foreach link [dict get $result links] {
    if {[dict get $link problem] eq "" && [dict get $link latch] eq ""} {
      continue
    }
    set pairs {}
    dict for {key value} $link {
      lappend pairs $key [json_value $value]
    }
    lappend link_items [json_object $pairs]
  }
  set open_list {}
  foreach item $open_items {
    lappend open_list [json_object [list kind [json_string [dict get $item kind]] \
                                     object [json_string [dict get $item object]] \
                                     reason [json_string [dict get $item reason]]]]
  }
  set hold_items {}
  foreach item [dict get $result hold] {
    lappend hold_items [json_object [list corner [json_string [dict get $item corner]] \
                                       endpoint [json_string [dict get $item endpoint]] \
                                       slack_ns [dict get $item slack_ns] \
                                       class [json_string [dict get $item class]] \
                                       role [json_string [dict get $item role]]]]
  }
  set runtime_pairs {}
  dict for {step seconds} [dict get $result runtime] {
    lappend runtime_pairs $step [format %.3f $seconds]
  }
  set latches 0
  foreach chain [dict get $result chains] {
    incr latches [dict get $chain latches]
  }

  set spec_pairs {}
  foreach key {chains max_length scan_enable test_mode test_clock} {
    lappend spec_pairs $key [json_value [dict get $spec $key]]
  }
  set document [json_object [list \
    tool [json_string electrum-scan] \
    version [json_string $::escan::version] \
    command [json_string check] \
    design [json_string [dict get $result design]] \
    pass [expr {[dict get $result pass] ? "true" : "false"}] \
    failures [json_list [lmap message $failures {json_string $message}]] \
    unchecked [json_list [lmap message $unchecked {json_string $message}]] \
    scandef [json_string [dict get $result scandef]] \
    spec [json_object $spec_pairs] \
    totals [json_object [list chains [dict get $summary chains] \
                           chained [dict get $summary chained] \
                           min_length [dict get $summary min_length] \
                           max_length [dict get $summary max_length] \
                           target [dict get $summary target] \
                           lockup_latches $latches]] \
    chains [json_list $chain_items] \
    links [json_list $link_items] \
    open [json_list $open_list] \
    hold [expr {[dict get $result timed] ? [json_list $hold_items] : "null"}] \
    hold_margin null \
    notes [json_list [lmap note [dict get $result notes] {json_string $note}]] \
    runtime_s [json_object $runtime_pairs]]]
  return "$document\n"
}
