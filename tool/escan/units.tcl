# Scan units

namespace eval ::escan::units {
  variable parent {}
  variable active {}
  variable target 0
  variable long_runs {}
  variable part
  variable part_count 0
  variable pinned
  variable run_of
  variable run_label
}

proc ::escan::units::field {id name default} {
  upvar #0 ::escan::model::cell cell
  if {[info exists cell($id,$name)] && $cell($id,$name) ne ""} {
    return $cell($id,$name)
  }
  return $default
}

proc ::escan::units::find {id} {
  variable parent
  while {[set up [lindex $parent $id]] != $id} {
    set grand [lindex $parent $up]
    lset parent $id $grand
    set id $grand
  }
  return $id
}

proc ::escan::units::merge {a b} {
  variable parent
  set a [find $a]
  set b [find $b]
  if {$a < $b} {
    lset parent $b $a
  } elseif {$b < $a} {
    lset parent $a $b
  }
}

proc ::escan::units::is_pinned {a b} {
  variable pinned
  return [info exists pinned($a,$b)]
}

proc ::escan::units::same_run {a b} {
  variable run_of
  return [expr {[info exists run_of($a)] && [info exists run_of($b)]
    && $run_of($a) == $run_of($b)}]
}

proc ::escan::units::run_name {id} {
  variable run_of
  variable run_label
  return $run_label($run_of($id))
}

# Gating order of the specification, contiguous where a model has none
proc ::escan::units::gating_order {} {
  set mode contiguous
  if {[info exists ::escan::model::spec]
      && [dict exists $::escan::model::spec gating_order]} {
    set mode [dict get $::escan::model::spec gating_order]
  }
  if {$mode ni {contiguous interleaved}} {
    error "escan: gating order '$mode' is neither contiguous nor interleaved" {} {ESCAN INTERNAL}
  }
  return $mode
}

proc ::escan::units::centre {cells} {
  set sx 0.0
  set sy 0.0
  foreach id $cells {
    set sx [expr {$sx + [lindex $::escan::cost::px $id]}]
    set sy [expr {$sy + [lindex $::escan::cost::py $id]}]
  }
  set n [llength $cells]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc ::escan::units::build {} {
  upvar #0 ::escan::model::cell cell ::escan::model::segment segment \
    ::escan::model::unit unit
  variable parent
  variable active
  variable target
  variable long_runs
  variable pinned
  variable run_of
  variable run_label

  array unset unit
  array unset pinned
  array unset run_of
  array unset run_label
  set ::escan::model::units 0
  set long_runs {}
  set count $::escan::model::cells
  set chains $::escan::model::chains
  set limit $::escan::model::max_length

  # Collect the cells that go on chains
  set active {}
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
    set on($i) [expr {![field $i excluded 0]}]
    if {$on($i)} {
      lappend active $i
    }
  }
  set total [llength $active]
  set target [expr {$chains > 0 ? ($total + $chains - 1) / $chains : 0}]

  # Link the cells of each segment in their stated order
  foreach name [lsort [array names segment]] {
    set previous ""
    foreach id $segment($name) {
      if {!$on($id)} {
        continue
      }
      set segment_of($id) $name
      if {$previous ne ""} {
        set next($previous) $id
        set prior($id) $previous
      }
      set previous $id
    }
  }

  # Keep the links that dont-touch cells and nets fix in place
  foreach id $active {
    set from [field $id pinned_prev ""]
    set to [field $id pinned_next ""]
    if {[string is entier -strict $from]} {
      if {!$on($from)} {
        ::escan::optimise::open_item forced_link $cell($id,name) \
          "dont-touch link comes from excluded cell $cell($from,name)"
      } else {
        pin_link $from $id next prior
      }
    } elseif {[regexp {^in:(.+)$} $from -> name]} {
      set head($id) [::escan::cost::port_pair in $name]
    }
    if {[string is entier -strict $to]} {
      if {!$on($to)} {
        ::escan::optimise::open_item forced_link $cell($id,name) \
          "dont-touch link goes to excluded cell $cell($to,name)"
      } else {
        pin_link $id $to next prior
      }
    } elseif {[regexp {^out:(.+)$} $to -> name]} {
      set tail($id) [::escan::cost::port_pair out $name]
    }
  }

  # Follow the links into fixed runs
  set runs {}
  foreach id $active {
    set linked [expr {[info exists next($id)] || [info exists prior($id)]}]
    if {[info exists prior($id)] || !($linked || [info exists head($id)]
        || [info exists tail($id)])} {
      continue
    }
    lappend runs [follow $id next seen]
  }

  # Open any loop of links at its lowest cell
  foreach id $active {
    if {[info exists next($id)] && ![info exists seen($id)]} {
      unset next($prior($id))
      unset prior($id)
      lappend runs [follow $id next seen]
      ::escan::optimise::open_item forced_link $cell($id,name) \
        "fixed links form a loop, which is opened at this cell"
    }
  }

  # Join cells of one gate or one run into units (the single-linkage
  # scan clustering paper, Section II.A)
  set gate_first [dict create]
  foreach id $active {
    set gate [field $id gate ""]
    if {$gate eq ""} {
      continue
    }
    if {[dict exists $gate_first $gate]} {
      merge [dict get $gate_first $gate] $id
    } else {
      dict set gate_first $gate $id
    }
  }
  set index 0
  foreach run $runs {
    set first [lindex $run 0]
    foreach id $run {
      merge $first $id
      set run_of($id) $index
    }
    set run_label($index) [run_title $run segment_of]
    incr index
  }

  # Gather the members of each unit in id order
  set roots {}
  foreach id $active {
    set root [find $id]
    if {![info exists members($root)]} {
      lappend roots $root
    }
    lappend members($root) $id
  }
  foreach run $runs {
    lappend runs_of([find [lindex $run 0]]) $run
  }

  # Split units longer than the target at the fewest points
  set splits {}
  foreach root $roots {
    set cells $members($root)
    set unit_runs [expr {[info exists runs_of($root)] ? $runs_of($root) : {}}]
    set name [unit_title $cells segment_of]
    set pieces [list [list $cells $unit_runs]]
    if {[llength $cells] > $target && $target > 0} {
      set pieces [split_unit $cells $unit_runs $target]
      if {[llength $pieces] > 1} {
        lappend ::escan::model::splits [dict create unit $name \
          pieces [llength $pieces] reason \
          "$name has [llength $cells] flops, more than the chain target $target"]
      }
    }
    set piece_index 0
    foreach piece $pieces {
      lassign $piece piece_cells piece_runs
      set u $::escan::model::units
      set unit($u,cells) $piece_cells
      set unit($u,runs) $piece_runs
      set unit($u,name) $name
      set unit($u,piece) $piece_index
      set unit($u,size) [llength $piece_cells]
      set unit($u,port) ""
      foreach run $piece_runs {
        if {[info exists head([lindex $run 0])]} {
          set unit($u,port) $head([lindex $run 0])
        } elseif {[info exists tail([lindex $run end])]} {
          set unit($u,port) $tail([lindex $run end])
        }
        if {[llength $run] > $limit} {
          lappend long_runs [list $u $run_label($run_of([lindex $run 0])) \
            [llength $run]]
        }
      }
      incr ::escan::model::units
      incr piece_index
    }
  }

  # Divide every unit into parts by clock key
  make_parts [array get head] [array get tail]
}

proc ::escan::units::pin_link {from to nextName priorName} {
  upvar 1 $nextName next $priorName prior
  upvar #0 ::escan::model::cell cell
  variable pinned
  set pinned($from,$to) 1
  if {[info exists next($from)] && $next($from) != $to} {
    ::escan::optimise::open_item forced_link \
      "$cell($from,name) -> $cell($next($from),name)" \
      "dont-touch link $cell($from,name) -> $cell($to,name) replaces this segment link"
    unset prior($next($from))
  }
  if {[info exists prior($to)] && $prior($to) != $from} {
    ::escan::optimise::open_item forced_link \
      "$cell($prior($to),name) -> $cell($to,name)" \
      "dont-touch link $cell($from,name) -> $cell($to,name) replaces this segment link"
    unset next($prior($to))
  }
  set next($from) $to
  set prior($to) $from
}

proc ::escan::units::follow {first nextName seenName} {
  upvar 1 $nextName next $seenName seen
  set run [list $first]
  set seen($first) 1
  set id $first
  while {[info exists next($id)] && ![info exists seen($next($id))]} {
    set id $next($id)
    set seen($id) 1
    lappend run $id
  }
  return $run
}

proc ::escan::units::run_title {run segmentName} {
  upvar 1 $segmentName segment_of
  foreach id $run {
    if {[info exists segment_of($id)]} {
      return $segment_of($id)
    }
  }
  return [field [lindex $run 0] name "cell [lindex $run 0]"]
}

proc ::escan::units::unit_title {cells segmentName} {
  upvar 1 $segmentName segment_of
  foreach id $cells {
    set gate [field $id gate ""]
    if {$gate ne ""} {
      return "gating group $gate"
    }
  }
  foreach id $cells {
    if {[info exists segment_of($id)]} {
      return "segment $segment_of($id)"
    }
  }
  return [field [lindex $cells 0] name "cell [lindex $cells 0]"]
}

# Cut a unit into pieces of at most LIMIT cells, never inside a run
proc ::escan::units::split_unit {cells runs limit} {
  set atoms {}
  foreach run $runs {
    foreach id $run {
      set in_run($id) 1
    }
    lappend atoms $run
  }
  foreach id $cells {
    if {![info exists in_run($id)]} {
      lappend atoms [list $id]
    }
  }

  # Sort the atoms along the longer side of the unit
  set keyed {}
  set xs {}
  set ys {}
  foreach atom $atoms {
    lassign [centre $atom] x y
    lappend keyed [list $x $y $atom]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set atoms {}
  foreach item [lsort -real -index $axis $keyed] {
    lappend atoms [lindex $item 2]
  }

  # Find the fewest pieces in sweep order, then even them out
  set size [llength $cells]
  set pieces [sweep_cut $atoms $limit]
  set count [llength $pieces]
  set low [expr {($size + $count - 1) / $count}]
  set high $limit
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[llength [sweep_cut $atoms $middle]] <= $count} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set pieces [sweep_cut $atoms $low]

  # Runs can make the sweep waste room, so try packing them first
  set fewest [expr {($size + $limit - 1) / $limit}]
  for {set bins $fewest} {$bins < [llength $pieces]} {incr bins} {
    set packed [pack_atoms $atoms $limit $bins]
    if {[llength $packed]} {
      set pieces $packed
      break
    }
  }

  set result {}
  foreach piece $pieces {
    set piece_cells {}
    set piece_runs {}
    foreach atom $piece {
      lappend piece_cells {*}$atom
      if {[info exists in_run([lindex $atom 0])]} {
        lappend piece_runs $atom
      }
    }
    lappend result [list [lsort -integer $piece_cells] $piece_runs]
  }
  return $result
}

proc ::escan::units::sweep_cut {atoms cap} {
  set pieces {}
  set current {}
  set size 0
  foreach atom $atoms {
    set n [llength $atom]
    if {$n > $cap} {
      if {[llength $current]} {
        lappend pieces $current
      }
      lappend pieces [list $atom]
      set current {}
      set size 0
      continue
    }
    if {$size + $n > $cap} {
      lappend pieces $current
      set current {}
      set size 0
    }
    lappend current $atom
    incr size $n
  }
  if {[llength $current]} {
    lappend pieces $current
  }
  return $pieces
}

proc ::escan::units::pack_atoms {atoms cap bins} {
  set order {}
  set index 0
  foreach atom $atoms {
    lappend order [list [llength $atom] $index]
    incr index
  }
  set fill [lrepeat $bins 0]
  set content [lrepeat $bins {}]

  # Place runs largest first, then free cells in sweep order
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign $entry n index
    set atom [lindex $atoms $index]
    set chosen -1
    for {set b 0} {$b < $bins} {incr b} {
      if {[lindex $fill $b] + $n <= $cap} {
        set chosen $b
        break
      }
    }
    if {$chosen < 0} {
      return {}
    }
    lset fill $chosen [expr {[lindex $fill $chosen] + $n}]
    set bin [lindex $content $chosen]
    lappend bin $atom
    lset content $chosen $bin
  }
  return $content
}

proc ::escan::units::make_parts {head_list tail_list} {
  upvar #0 ::escan::model::unit unit ::escan::model::cell cell
  variable part
  variable part_count
  array set head $head_list
  array set tail $tail_list
  array unset part
  set part_count 0

  for {set u 0} {$u < $::escan::model::units} {incr u} {
    set parts {}
    foreach run $unit($u,runs) {
      foreach id $run {
        set in_run($id) 1
      }
    }

    # Give runs that start or end at a port, or cross keys, their own part
    set by_key [dict create]
    foreach run $unit($u,runs) {
      set keys {}
      foreach id $run {
        if {$cell($id,key) ni $keys} {
          lappend keys $cell($id,key)
        }
      }
      if {[info exists head([lindex $run 0])]} {
        lappend parts [new_part $u head "" [list $run] $head([lindex $run 0])]
      } elseif {[info exists tail([lindex $run end])]} {
        lappend parts [new_part $u tail "" [list $run] $tail([lindex $run end])]
      } elseif {[llength $keys] > 1} {
        lappend parts [new_part $u mixed "" [list $run] ""]
      } else {
        dict lappend by_key [lindex $keys 0] $run
      }
    }
    foreach id $unit($u,cells) {
      if {![info exists in_run($id)]} {
        dict lappend by_key $cell($id,key) [list $id]
      }
    }
    foreach key [lsort [dict keys $by_key]] {
      lappend parts [new_part $u section $key [dict get $by_key $key] ""]
    }
    set unit($u,parts) $parts
    array unset in_run
  }
}

proc ::escan::units::new_part {u kind key atoms port} {
  variable part
  variable part_count
  set p $part_count
  incr part_count
  set part($p,unit) $u
  set part($p,kind) $kind
  set part($p,key) $key
  set part($p,atoms) $atoms
  set part($p,port) $port
  set size 0
  foreach atom $atoms {
    incr size [llength $atom]
  }
  set part($p,size) $size
  return $p
}
