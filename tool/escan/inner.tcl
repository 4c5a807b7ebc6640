# Order inside blocks

namespace eval ::escan::reorder {
  # Path of one search, by item index with an anchor at each end
  variable path {}
  variable first {}
  variable last {}
  variable fwd {}
  variable bwd {}
  variable turn {}
  variable entry_rank {}
  variable exit_rank {}
  variable flip {}
  variable members {}
  variable owner

  # Candidates of the end cells, cheapest first
  variable section_out
  variable section_in
  variable block_out
  variable block_in
}

# Section and inner order in rounds
proc ::escan::reorder::Rounds {} {
  variable inner_order
  variable rounds
  variable moves
  variable head
  variable node
  variable block
  if {$inner_order eq "off"} {
    ::escan::log "reorder: inner order off, blocks keep their order"
    return
  }
  Candidates
  for {set round 0} {$round < $rounds} {incr round} {
    set changes 0
    for {set c 0} {$c < $::escan::model::chains} {incr c} {
      set count [SectionOrder $c]
      dict incr moves section $count
      incr changes $count
    }
    set inner 0
    for {set c 0} {$c < $::escan::model::chains} {incr c} {
      foreach b [ChainBlocks $c] {
        incr inner [InnerOrder $b]
      }
    }
    dict incr moves inner $inner
    incr changes $inner
    dict incr moves rounds
    ::escan::log "reorder: round $round changed [expr {$changes - $inner}] places of blocks\
      and $inner places inside blocks, cost [format %.1f [Total]]"
    if {$changes == 0} {
      break
    }
  }
}

proc ::escan::reorder::ChainBlocks {chain} {
  variable head
  variable node
  variable block
  set result {}
  set id $node($head($chain),next)
  while {$node($id,kind) ne "out"} {
    if {$node($id,kind) eq "cell"} {
      set b $node($id,block)
      lappend result $b
      set id $block($b,last)
    }
    set id $node($id,next)
  }
  return $result
}

# Candidates of the end cells
proc ::escan::reorder::Candidates {} {
  variable node
  variable nodes
  variable block
  variable blocks
  foreach name {section_out section_in block_out block_in} {
    variable $name
    array unset $name
    array set $name {}
  }

  # Group the cells
  set by_section {}
  set by_block {}
  for {set id 0} {$id < $nodes} {incr id} {
    if {$node($id,kind) ne "cell"} {
      continue
    }
    set i $node($id,cell)
    set of_cell($i) $id
    dict lappend by_section $node($id,section) $i
    dict lappend by_block $node($id,block) $i
  }
  # Mark the ends of blocks and atoms, since the inner order can move any
  # atom to a block's end
  set ends {}
  set atom_ends {}
  for {set b 0} {$b < $blocks} {incr b} {
    dict set ends $block($b,first) 1
    dict set ends $block($b,last) 1
    set id $block($b,first)
    set atoms 1
    while {$id != $block($b,last)} {
      set next $node($id,next)
      if {$node($next,atom) != $node($id,atom)} {
        dict set atom_ends $id 1
        dict set atom_ends $next 1
        incr atoms
      }
      set id $next
    }
    if {$atoms > 1} {
      dict set atom_ends $block($b,first) 1
      dict set atom_ends $block($b,last) 1
    } else {
      dict unset by_block $b
    }
  }
  set ends [dict merge $ends $atom_ends]
  PriceCandidates $by_section $ends [array get of_cell] section_out section_in
  PriceCandidates $by_block $atom_ends [array get of_cell] block_out block_in
}

proc ::escan::reorder::PriceCandidates {groups ends cells outName inName} {
  variable candidates
  variable $outName
  variable $inName
  upvar 0 $outName out $inName in
  array set of_cell $cells
  dict for {group ids} $groups {
    foreach i $ids near [Nearest $ids $candidates] {
      set id $of_cell($i)
      if {![dict exists $ends $id]} {
        continue
      }
      set forward {}
      set backward {}
      foreach j $near {
        set other $of_cell($j)
        lappend forward $other [Cost $id $other]
        lappend backward $other [Cost $other $id]
      }
      set out($id) [lsort -stride 2 -real -index 1 $forward]
      set in($id) [lsort -stride 2 -real -index 1 $backward]
    }
  }
}

# Section order

# Order of the blocks between the anchors of one chain
proc ::escan::reorder::SectionOrder {chain} {
  variable head
  variable node
  variable block
  set spans {}
  set items {}
  set start [list $head($chain) $head($chain) -1]
  set id $node($head($chain),next)
  while 1 {
    set kind $node($id,kind)
    set anchor ""
    if {$kind eq "cell"} {
      set b $node($id,block)
      if {$block($b,spans) || $node($block($b,first),fixed_in) || $node($block($b,last),fixed_out)} {
        set anchor [list $block($b,first) $block($b,last)]
      } else {
        lappend items $b
      }
      set id $block($b,last)
    } else {
      set anchor [list $id $id]
    }
    if {$anchor ne ""} {
      lappend spans [list $start $items $anchor]
      set items {}
      set rank [expr {$kind eq "cell" ? $node([lindex $anchor 1],section) : -1}]
      set start [list {*}$anchor $rank]
    }
    if {$kind eq "out"} {
      break
    }
    set id $node($id,next)
  }

  set applied 0
  foreach span $spans {
    lassign $span start items anchor
    if {[llength $items] < 2} {
      continue
    }
    incr applied [SectionPath $start $items $anchor]
  }
  return $applied
}

proc ::escan::reorder::SectionPath {start items anchor} {
  variable node
  variable block
  variable moves
  Clear
  set index 0
  foreach b $items {
    set nodes [BlockNodes $b]
    set forward 0.0
    set backward 0.0
    foreach a [lrange $nodes 0 end-1] z [lrange $nodes 1 end] {
      set forward [expr {$forward + [Cost $a $z]}]
      if {$block($b,turnable)} {
        set backward [expr {$backward + [Cost $z $a]}]
      }
    }
    set s [lindex $block($b,sections) 0]
    AddItem $index $nodes $forward $backward $block($b,turnable) $s $s
    incr index
  }
  lassign $start head_first head_last head_rank
  lassign $anchor tail_first tail_last
  set tail_rank [expr {$node($tail_first,kind) eq "cell" ? $node($tail_first,section) : 1e9}]
  AddAnchor [list $head_first $head_last] $head_rank {}
  AddAnchor [list $tail_first $tail_last] $tail_rank {}
  lassign [Improve section_out section_in ""] applied reached
  if {$reached} {
    dict incr moves bound_reached
  }
  if {$applied > 0} {
    Rewrite $head_last $tail_first

    # Turn the ends of reversed blocks
    variable members
    variable flip
    set index 0
    foreach b $items {
      if {[lindex $flip $index]} {
        set nodes [lindex $members $index]
        set block($b,first) [lindex $nodes end]
        set block($b,last) [lindex $nodes 0]
      }
      incr index
    }
  }
  return $applied
}

# Inner order

# Order of the atoms of one block
proc ::escan::reorder::InnerOrder {b} {
  variable node
  variable block
  variable moves
  set nodes [BlockNodes $b]
  set atoms {}
  set atom {}
  foreach id $nodes {
    if {[llength $atom] > 0 && $node($id,atom) != $node([lindex $atom end],atom)} {
      lappend atoms $atom
      set atom {}
    }
    lappend atom $id
  }
  lappend atoms $atom
  if {[llength $atoms] < 2} {
    return 0
  }

  # Hold atoms with fixed end links
  set before $node([lindex $nodes 0],prev)
  set after $node([lindex $nodes end],next)
  set lead {}
  set start_rank -1
  set tail {}
  set finish_rank 1e9
  if {$node([lindex $nodes 0],fixed_in)} {
    set lead [lindex $atoms 0]
    set atoms [lrange $atoms 1 end]
    set start_rank $node([lindex $lead end],section)
  }
  if {[llength $atoms] > 0 && $node([lindex $nodes end],fixed_out)} {
    set tail [lindex $atoms end]
    set atoms [lrange $atoms 0 end-1]
    set finish_rank $node([lindex $tail 0],section)
  }
  if {[llength $atoms] < 2} {
    return 0
  }

  Clear
  set index 0
  foreach atom $atoms {
    set forward 0.0
    foreach a [lrange $atom 0 end-1] z [lrange $atom 1 end] {
      set forward [expr {$forward + [Cost $a $z]}]
    }
    AddItem $index $atom $forward 0.0 [expr {[llength $atom] == 1}] \
      $node([lindex $atom 0],section) $node([lindex $atom end],section)
    incr index
  }
  AddAnchor [Ends $before $lead] $start_rank $lead
  AddAnchor [Ends $after $tail] $finish_rank $tail
  set allow ""
  if {$block($b,mixed)} {
    set allow [list RunsAllowed [NeighbourGate $before prev] [NeighbourGate $after next]]
  }
  lassign [Improve block_out block_in $allow] applied reached
  if {$reached} {
    dict incr moves bound_reached
  }
  if {$applied > 0} {
    Rewrite $before $after
    set block($b,first) $node($before,next)
    set block($b,last) $node($after,prev)
  }
  return $applied
}

# Gate of the nearest scan cell past latches
proc ::escan::reorder::NeighbourGate {id direction} {
  variable node
  while {$id ne "" && $node($id,kind) eq "latch"} {
    set id $node($id,$direction)
  }
  if {$id eq "" || $node($id,kind) ne "cell"} {
    return ""
  }
  return $::escan::model::cell($node($id,cell),gate)
}

# Refuse more runs of any gating group
proc ::escan::reorder::RunsAllowed {left right order} {
  variable path
  set now [Runs $left $right $path]
  set then [Runs $left $right $order]
  dict for {gate count} $then {
    if {$count > [dict get $now $gate]} {
      return 0
    }
  }
  return 1
}

proc ::escan::reorder::Runs {left right order} {
  variable members
  variable node
  set gates [list $left]
  foreach index $order {
    foreach id [lindex $members $index] {
      lappend gates $::escan::model::cell($node($id,cell),gate)
    }
  }
  lappend gates $right
  set counts {}
  set previous ""
  foreach gate $gates {
    if {$gate ne "" && $gate ne $previous} {
      dict incr counts $gate
    }
    set previous $gate
  }
  return $counts
}

# Path of one search

proc ::escan::reorder::Clear {} {
  foreach name {path first last fwd bwd turn entry_rank exit_rank flip members} {
    variable $name
    set $name {}
  }
  variable owner
  array unset owner
  array set owner {}
}

proc ::escan::reorder::AddItem {index nodes forward backward turnable entry exit} {
  foreach name {first last fwd bwd turn entry_rank exit_rank flip members} {
    variable $name
  }
  variable owner
  lappend first [lindex $nodes 0]
  lappend last [lindex $nodes end]
  lappend fwd $forward
  lappend bwd $backward
  lappend turn $turnable
  lappend entry_rank $entry
  lappend exit_rank $exit
  lappend flip 0
  lappend members $nodes
  set owner([lindex $nodes 0]) $index
  set owner([lindex $nodes end]) $index
}

# End nodes of an anchor
proc ::escan::reorder::Ends {neighbour atom} {
  if {[llength $atom] == 0} {
    return [list $neighbour $neighbour]
  }
  return [list [lindex $atom 0] [lindex $atom end]]
}

# Add an anchor after the items, the start first. NODES are the cells that
# the anchor holds inside the span that Rewrite relinks.
proc ::escan::reorder::AddAnchor {ends rank nodes} {
  foreach name {path first last fwd bwd turn entry_rank exit_rank flip members} {
    variable $name
  }
  set index [llength $first]
  lappend first [lindex $ends 0]
  lappend last [lindex $ends 1]
  lappend fwd 0.0
  lappend bwd 0.0
  lappend turn 0
  lappend entry_rank $rank
  lappend exit_rank $rank
  lappend flip 0
  lappend members $nodes
  if {[llength $path] == 0} {
    set path [list $index]
    for {set k 0} {$k < $index} {incr k} {
      lappend path $k
    }
  } else {
    lappend path $index
  }
}

# Relink the nodes in path order
proc ::escan::reorder::Rewrite {before after} {
  variable path
  variable members
  variable flip
  variable first
  variable last
  set sequence [list $before]
  foreach index $path {
    set nodes [lindex $members $index]
    if {[llength $nodes] == 0} {
      continue
    }
    if {[lindex $flip $index]} {
      set nodes [lreverse $nodes]
    }
    lappend sequence {*}$nodes
  }
  lappend sequence $after
  foreach a [lrange $sequence 0 end-1] z [lrange $sequence 1 end] {
    Relink $a $z
  }
}

proc ::escan::reorder::BlockNodes {b} {
  variable node
  variable block
  set nodes {}
  set id $block($b,first)
  while 1 {
    lappend nodes $id
    if {$id == $block($b,last)} {
      return $nodes
    }
    set id $node($id,next)
  }
}

# Asymmetric 2-opt and Or-opt over the candidates of the items' end cells,
# with a queue of the items whose links changed. The anchors at both ends of
# the path never move, and the section ranks never fall along it. Returns
# the changes applied and whether the visit bound ended the search.
proc ::escan::reorder::Improve {outName inName allow} {
  upvar #0 ::escan::reorder::$outName out_near ::escan::reorder::$inName in_near
  foreach name {path first last fwd bwd turn entry_rank exit_rank flip} {
    variable $name
  }
  variable owner
  variable epsilon
  variable visits
  set n [llength $path]
  if {$n < 4} {
    return {0 0}
  }

  # Index positions and link costs
  set count [llength $first]
  set pos [lrepeat $count -1]
  set succ [lrepeat $count 0.0]
  for {set i 0} {$i < $n} {incr i} {
    lset pos [lindex $path $i] $i
  }
  for {set i 0} {$i < $n - 1} {incr i} {
    set a [lindex $path $i]
    lset succ $a [Cost [lindex $last $a] [lindex $first [lindex $path $i+1]]]
  }

  # Running sums along the path price a reversal in constant time. They
  # are brought up to date from position DIRTY when a reversal is priced.
  set fixed_sum [lrepeat $n 0]
  set turn_sum [lrepeat $n 0.0]
  set link_sum [lrepeat $n 0.0]
  set dirty 1

  set queue [lrange $path 1 end-1]
  set queued [lrepeat $count 0]
  foreach a $queue {
    lset queued $a 1
  }
  set bound [expr {$visits * ($n - 2)}]
  set visited 0
  set applied 0
  set reached 0
  set head 0
  while {$head < [llength $queue]} {
    if {$visited >= $bound} {
      set reached 1
      break
    }
    set a [lindex $queue $head]
    incr head
    incr visited
    if {$head > 4096} {
      set queue [lrange $queue $head end]
      set head 0
    }
    lset queued $a 0
    set i [lindex $pos $a]
    set fa [lindex $first $a]
    set la [lindex $last $a]
    set move ""

    # Collect the reversals at the ends of a
    set tries {}
    set limit [lindex $succ $a]
    if {[info exists out_near($la)]} {
      foreach {g cost} $out_near($la) {
        if {$cost >= $limit} {
          break
        }
        if {[info exists owner($g)] && [set j [lindex $pos [set c $owner($g)]]] > $i
            && $g == [lindex $last $c]} {
          lappend tries $i $j outer $cost
        }
      }
    }
    if {[info exists in_near($la)]} {
      foreach {g cost} $in_near($la) {
        if {$cost >= $limit} {
          break
        }
        if {[info exists owner($g)] && [set j [lindex $pos [set c $owner($g)]]] < $i
            && $g == [lindex $last $c]} {
          lappend tries $j $i outer $cost
        }
      }
    }
    set limit [lindex $succ [lindex $path $i-1]]
    if {[info exists out_near($fa)]} {
      foreach {g cost} $out_near($fa) {
        if {$cost >= $limit} {
          break
        }
        if {[info exists owner($g)] && [set j [lindex $pos [set c $owner($g)]]] > $i
            && $g == [lindex $first $c]} {
          lappend tries [expr {$i - 1}] [expr {$j - 1}] inner $cost
        }
      }
    }
    if {[info exists in_near($fa)]} {
      foreach {g cost} $in_near($fa) {
        if {$cost >= $limit} {
          break
        }
        if {[info exists owner($g)] && [set j [lindex $pos [set c $owner($g)]]] < $i
            && $g == [lindex $first $c]} {
          lappend tries [expr {$j - 1}] [expr {$i - 1}] inner $cost
        }
      }
    }

    # Price each reversal with the links inside it
    foreach {lo hi side cost} $tries {
      if {$hi > $n - 2 || $lo < 0 || $hi <= $lo} {
        continue
      }
      set u [lindex $path $lo]
      set v [lindex $path $lo+1]
      set w [lindex $path $hi]
      set x [lindex $path $hi+1]
      if {[lindex $entry_rank $v] != [lindex $exit_rank $w]} {
        continue
      }
      if {$hi == $lo + 1 && [lindex $first $v] == [lindex $last $v]} {
        continue
      }
      if {$side eq "outer"} {
        set added $cost
        set other [Cost [lindex $first $v] [lindex $first $x]]
      } else {
        set added [Cost [lindex $last $u] [lindex $last $w]]
        set other $cost
      }
      if {$dirty < $n} {
        lassign [Sums $path $dirty $fixed_sum $turn_sum $link_sum $succ] fixed_sum turn_sum link_sum
        set dirty $n
      }
      if {[lindex $fixed_sum $hi] != [lindex $fixed_sum $lo]} {
        continue
      }
      set delta [expr {$added + $other - [lindex $succ $u] - [lindex $succ $w]
                       + [lindex $turn_sum $hi] - [lindex $turn_sum $lo]
                       + [lindex $link_sum $hi-1] - [lindex $link_sum $lo]}]
      if {$delta >= -$epsilon} {
        continue
      }
      if {$allow ne "" && ![{*}$allow [Reversed $path $lo $hi]]} {
        continue
      }
      set move [list reverse $lo $hi]
      break
    }

    # Move a run of one to three items
    for {set k 1} {$k <= 3 && $move eq ""} {incr k} {
      set e [expr {$i + $k - 1}]
      if {$e > $n - 2} {
        break
      }
      set p [lindex $path $i-1]
      set se [lindex $path $e]
      set q [lindex $path $e+1]
      set lse [lindex $last $se]
      set gain [expr {[lindex $succ $p] + [lindex $succ $se]
        - [Cost [lindex $last $p] [lindex $first $q]]}]
      set r0 [lindex $entry_rank $a]
      set re [lindex $exit_rank $se]

      # Insert after a near exit
      set limit [lindex $succ $p]
      if {[info exists in_near($fa)]} {
        foreach {g cost} $in_near($fa) {
          if {$cost >= $limit} {
            break
          }
          if {![info exists owner($g)]} {
            continue
          }
          set c $owner($g)
          set t [lindex $pos $c]
          if {$g != [lindex $last $c] || ($t >= $i - 1 && $t <= $e)} {
            continue
          }
          set d [lindex $path $t+1]
          if {[lindex $exit_rank $c] > $r0 || $re > [lindex $entry_rank $d]} {
            continue
          }
          set delta [expr {$cost + [Cost $lse [lindex $first $d]] - [lindex $succ $c] - $gain}]
          if {$delta < -$epsilon && ($allow eq "" || [{*}$allow [Shifted $path $i $e $t]])} {
            set move [list shift $i $e $t]
            break
          }
        }
      }
      if {$move ne ""} {
        break
      }

      # Insert before a near entry
      set limit [lindex $succ $se]
      if {[info exists out_near($lse)]} {
        foreach {g cost} $out_near($lse) {
          if {$cost >= $limit} {
            break
          }
          if {![info exists owner($g)]} {
            continue
          }
          set c $owner($g)
          set t [expr {[lindex $pos $c] - 1}]
          if {$g != [lindex $first $c] || ($t >= $i - 1 && $t <= $e)} {
            continue
          }
          set b [lindex $path $t]
          if {[lindex $exit_rank $b] > $r0 || $re > [lindex $entry_rank $c]} {
            continue
          }
          set delta [expr {[Cost [lindex $last $b] $fa] + $cost - [lindex $succ $b] - $gain}]
          if {$delta < -$epsilon && ($allow eq "" || [{*}$allow [Shifted $path $i $e $t]])} {
            set move [list shift $i $e $t]
            break
          }
        }
      }
    }

    if {$move eq ""} {
      continue
    }

    # Apply and queue the changed items
    incr applied
    if {[lindex $move 0] eq "reverse"} {
      lassign $move - lo hi
      set run [lrange $path $lo+1 $hi]
      foreach b $run {
        set swap [lindex $first $b]
        lset first $b [lindex $last $b]
        lset last $b $swap
        set swap [lindex $fwd $b]
        lset fwd $b [lindex $bwd $b]
        lset bwd $b $swap
        lset flip $b [expr {1 - [lindex $flip $b]}]
      }
      set path [Reversed $path $lo $hi]
      set from $lo
      set to $hi
      set touched [list [lindex $path $lo] {*}$run [lindex $path $hi+1]]
    } else {
      lassign $move - i e t
      set touched [list [lindex $path $i-1] [lindex $path $e+1] [lindex $path $t] \
                     [lindex $path $t+1] [lindex $path $i] [lindex $path $e]]
      set path [Shifted $path $i $e $t]
      set from [expr {min($i, $t) - 1}]
      set to [expr {max($e, $t + 1)}]
    }
    for {set m [expr {max($from, 0)}]} {$m <= $to && $m < $n} {incr m} {
      lset pos [lindex $path $m] $m
    }
    for {set m [expr {max($from, 0)}]} {$m <= $to && $m < $n - 1} {incr m} {
      set b [lindex $path $m]
      lset succ $b [Cost [lindex $last $b] [lindex $first [lindex $path $m+1]]]
    }
    set dirty [expr {min($dirty, max($from, 1))}]
    foreach b $touched {
      set at [lindex $pos $b]
      if {$at >= 1 && $at <= $n - 2 && ![lindex $queued $b]} {
        lset queued $b 1
        lappend queue $b
      }
    }
  }
  return [list $applied $reached]
}

# Running sums from position FROM on: items that may not be reversed, the
# inner cost change of reversing each item, and the cost change of turning
# each link to the next item
proc ::escan::reorder::Sums {order from fixed_sum turn_sum link_sum succ} {
  variable first
  variable last
  variable fwd
  variable bwd
  variable turn
  set n [llength $order]
  for {set k $from} {$k < $n - 1} {incr k} {
    set b [lindex $order $k]
    set previous [expr {$k - 1}]
    lset fixed_sum $k [expr {[lindex $fixed_sum $previous] + ![lindex $turn $b]}]
    lset turn_sum $k [expr {[lindex $turn_sum $previous] + [lindex $bwd $b] - [lindex $fwd $b]}]
    set change 0.0
    if {$k < $n - 2} {
      set change [expr {[Cost [lindex $first [lindex $order $k+1]] [lindex $last $b]] - [lindex $succ $b]}]
    }
    lset link_sum $k [expr {[lindex $link_sum $previous] + $change}]
  }
  return [list $fixed_sum $turn_sum $link_sum]
}

proc ::escan::reorder::Reversed {order lo hi} {
  return [lreplace $order $lo+1 $hi {*}[lreverse [lrange $order $lo+1 $hi]]]
}

# Move path[i..e] to just after path[t]
proc ::escan::reorder::Shifted {order i e t} {
  set run [lrange $order $i $e]
  set order [lreplace $order $i $e]
  set at [expr {$t < $i ? $t + 1 : $t - ($e - $i + 1) + 1}]
  return [linsert $order $at {*}$run]
}
