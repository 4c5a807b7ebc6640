# Chain ordering

namespace eval ::escan::order {
  variable epsilon 1e-6
  variable candidates 12

  # Items by id: a unit part in its current inner order, or a port anchor
  variable first {}
  variable last {}
  variable fwd {}
  variable bwd {}
  variable reversible {}
  variable rank {}
  variable flip {}
  variable atoms {}
  variable item_part {}
  variable item_unit {}
  variable item_key {}
  variable item_chain {}
  variable item_size {}
  variable owner {}
  variable atom_owner {}

  variable path
  variable rank_of
  variable out_near {}
  variable in_near {}
  variable near_all {}
  variable price
}

proc ::escan::order::reset {} {
  variable first
  variable last
  variable fwd
  variable bwd
  variable reversible
  variable rank
  variable flip
  variable atoms
  variable item_part
  variable item_unit
  variable item_key
  variable item_chain
  variable item_size
  variable owner
  variable atom_owner
  variable path
  variable rank_of
  variable out_near
  variable in_near
  foreach name {first last fwd bwd reversible rank flip atoms item_part
      item_unit item_key item_chain item_size} {
    set $name {}
  }
  set count [expr {$::escan::model::cells + 2 * $::escan::model::chains}]
  set owner [lrepeat $count -1]
  set atom_owner [lrepeat $count -1]
  set out_near [lrepeat $count {}]
  set in_near [lrepeat $count {}]
  array unset path
  array unset rank_of
}

proc ::escan::order::new_item {chain part unit key level cells_atoms} {
  variable first
  variable last
  variable fwd
  variable bwd
  variable reversible
  variable rank
  variable flip
  variable atoms
  variable item_part
  variable item_unit
  variable item_key
  variable item_chain
  variable item_size
  variable owner
  set id [llength $first]
  set turnable 1
  set n 0
  foreach atom $cells_atoms {
    if {[llength $atom] > 1} {
      set turnable 0
    }
    foreach cell $atom {
      lset owner $cell $id
    }
    incr n [llength $atom]
  }
  lappend first -1
  lappend last -1
  lappend fwd 0.0
  lappend bwd 0.0
  lappend reversible $turnable
  lappend rank $level
  lappend flip 0
  lappend atoms $cells_atoms
  lappend item_part $part
  lappend item_unit $unit
  lappend item_key $key
  lappend item_chain $chain
  lappend item_size $n
  refresh $id
  return $id
}

proc ::escan::order::new_anchor {chain cell level} {
  variable first
  variable last
  variable reversible
  set id [new_item $chain -1 -1 "" $level {}]
  lset first $id $cell
  lset last $id $cell
  lset reversible $id 0
  return $id
}

# Recompute an item's ends and internal costs from its atom order
proc ::escan::order::refresh {id} {
  variable first
  variable last
  variable fwd
  variable bwd
  variable atoms
  variable flip
  set cells [concat {*}[lindex $atoms $id]]
  if {![llength $cells]} {
    return
  }
  lset first $id [lindex $cells 0]
  lset last $id [lindex $cells end]
  set forward 0.0
  set backward 0.0
  set previous ""
  foreach cell $cells {
    if {$previous ne ""} {
      set forward [expr {$forward + [::escan::cost::fast $previous $cell]}]
      set backward [expr {$backward + [::escan::cost::fast $cell $previous]}]
    }
    set previous $cell
  }
  lset fwd $id $forward
  lset bwd $id $backward
  lset flip $id 0
}

# Apply the turns that the path search made to an item's atom order
proc ::escan::order::settle {ids} {
  variable flip
  variable atoms
  foreach id $ids {
    if {[lindex $flip $id]} {
      set turned {}
      foreach atom [lreverse [lindex $atoms $id]] {
        lappend turned [lreverse $atom]
      }
      lset atoms $id $turned
      lset flip $id 0
    }
  }
}

proc ::escan::order::permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

proc ::escan::order::visit_cost {start points finish} {
  set total 0.0
  lassign $start x y
  foreach point [concat $points [list $finish]] {
    lassign $point nx ny
    set total [expr {$total + abs($nx - $x) + abs($ny - $y)}]
    set x $nx
    set y $ny
  }
  return $total
}

# Join the sections that segments link, first key to last key, into blocks
# that stay together in the section order
proc ::escan::order::blocks {keys links} {
  set after [dict create]
  set before [dict create]
  foreach {from to} $links {
    if {$from ni $keys || $to ni $keys || $from eq $to
        || [dict exists $after $from] || [dict exists $before $to]} {
      continue
    }
    dict set after $from $to
    dict set before $to $from
  }
  set result {}
  set placed [dict create]
  foreach key [concat [lmap key $keys {
      if {[dict exists $before $key]} continue
      set key
    }] $keys] {
    if {[dict exists $placed $key]} {
      continue
    }
    set block {}
    while {![dict exists $placed $key]} {
      dict set placed $key 1
      lappend block $key
      if {![dict exists $after $key]} {
        break
      }
      set key [dict get $after $key]
    }
    lappend result $block
  }
  return $result
}

proc ::escan::order::block_points {block centre} {
  return [lmap key $block {dict get $centre $key}]
}

# Order blocks of sections for the shortest visit from START to FINISH. HEAD
# and TAIL, when given, are blocks that must come first and last.
proc ::escan::order::best_sequence {blocks centre start finish {earlier {}}
    {head {}} {tail {}}} {
  if {[llength $head]} {
    set rest [best_sequence $blocks $centre [dict get $centre [lindex $head end]] \
      $finish $earlier {} $tail]
    return [concat $head $rest]
  }
  if {[llength $tail]} {
    set rest [best_sequence $blocks $centre $start [dict get $centre [lindex $tail 0]] \
      $earlier]
    return [concat $rest $tail]
  }
  if {[llength $blocks] <= 1} {
    return [concat {*}$blocks]
  }

  # Keep the sections that held survivors in their previous order
  if {[dict size $earlier]} {
    set known {}
    set rest {}
    foreach block $blocks {
      if {[dict exists $earlier [lindex $block 0]]} {
        lappend known [list $block [dict get $earlier [lindex $block 0]]]
      } else {
        lappend rest $block
      }
    }
    if {[llength $known]} {
      set known [concat {*}[lmap entry [lsort -integer -index 1 $known] {lindex $entry 0}]]
      set at [dict get $centre [lindex $known end]]
      return [concat $known [best_sequence $rest $centre $at $finish]]
    }
  }

  set best {}
  set best_cost Inf
  if {[llength $blocks] <= 5} {
    set choices [permutations $blocks]
  } else {

    # Too many trees to try every order, so visit the nearest next
    set choices {}
    set left $blocks
    set at $start
    set chosen {}
    while {[llength $left]} {
      set pick [lindex $left 0]
      set pick_d Inf
      foreach block $left {
        set d [visit_cost $at {} [dict get $centre [lindex $block 0]]]
        if {$d < $pick_d} {
          set pick $block
          set pick_d $d
        }
      }
      lappend chosen $pick
      set left [lsearch -all -inline -not -exact $left $pick]
      set at [dict get $centre [lindex $pick end]]
    }
    lappend choices $chosen
  }
  foreach choice $choices {
    set points {}
    foreach block $choice {
      lappend points {*}[block_points $block $centre]
    }
    set cost [visit_cost $start $points $finish]
    if {$cost < $best_cost} {
      set best $choice
      set best_cost $cost
    }
  }
  return [concat {*}$best]
}

# Rank the clock sections of a chain: its falling part first, then its rising
# part, each key in one section. A segment that crosses keys sits right after
# the section of its first cell, and the section of its last cell follows it
# where the edges allow. EARLIER gives, for some keys, the position of their
# first survivor.
proc ::escan::order::layout {chain parts {earlier {}}} {
  upvar #0 ::escan::units::part part ::escan::model::cell cell \
    ::escan::model::port port
  variable rank_of

  # Find each section's centre and the keys that segments link
  set falls {}
  set rises {}
  set centre [dict create]
  set mixed {}
  set links {}
  foreach p $parts {
    set cells [concat {*}$part($p,atoms)]
    if {$part($p,kind) eq "mixed"} {
      lappend mixed {*}$cells
      lappend links $cell([lindex $cells 0],key) $cell([lindex $cells end],key)
    }
    if {$part($p,kind) ne "section"} {
      continue
    }
    set key $part($p,key)
    lappend members($key) {*}$cells
    set sample [lindex $cells 0]
    if {$cell($sample,edge) eq "fall"} {
      if {$key ni $falls} {
        lappend falls $key
      }
    } elseif {$key ni $rises} {
      lappend rises $key
    }
  }
  foreach key [concat $falls $rises] {
    dict set centre $key [::escan::units::centre $members($key)]
  }
  set start $port($chain,in_xy)
  set finish $port($chain,out_xy)
  set all_rise {}
  foreach key $rises {
    lappend all_rise {*}$members($key)
  }

  # Group linked sections, and let a segment from a falling key to a rising
  # one join the last falling block to the first rising block
  set links [lsort -stride 2 $links]
  set fall_blocks [blocks [lsort $falls] $links]
  set rise_blocks [blocks [lsort $rises] $links]
  set fall_tail {}
  set rise_head {}
  foreach {from to} $links {
    if {$from ni $falls || $to ni $rises} {
      continue
    }
    set tail [lsearch -inline -index end $fall_blocks $from]
    set head [lsearch -inline -index 0 $rise_blocks $to]
    if {[llength $tail] && [llength $head]} {
      set fall_tail $tail
      set rise_head $head
      set fall_blocks [lsearch -all -inline -not -exact $fall_blocks $tail]
      set rise_blocks [lsearch -all -inline -not -exact $rise_blocks $head]
      break
    }
  }

  # Pick the tree order of each part by its sections' centres
  set middle $finish
  if {[llength $mixed]} {
    set middle [::escan::units::centre $mixed]
  } elseif {[llength $all_rise]} {
    set middle [::escan::units::centre $all_rise]
  }
  set falls [best_sequence $fall_blocks $centre $start $middle $earlier {} $fall_tail]
  set from $start
  if {[llength $mixed]} {
    set from $middle
  } elseif {[llength $falls]} {
    set from [dict get $centre [lindex $falls end]]
  }
  set rises [best_sequence $rise_blocks $centre $from $finish $earlier $rise_head]

  # Sections take even ranks, so a segment can sit between two of them
  set level 2
  foreach key $falls {
    set rank_of($chain,$key) $level
    incr level 2
  }
  set rank_of($chain,mixed) [expr {$level - 1}]
  foreach key $rises {
    set rank_of($chain,$key) $level
    incr level 2
  }
  set rank_of($chain,head) 0
  set rank_of($chain,tail) $level
}

proc ::escan::order::part_rank {chain p} {
  upvar #0 ::escan::units::part part ::escan::model::cell cell
  variable rank_of
  switch -- $part($p,kind) {
    section {
      return $rank_of($chain,$part($p,key))
    }
    mixed {

      # Follow the section of the segment's first cell, so that only the
      # segment itself crosses keys
      set key $cell([lindex $part($p,atoms) 0 0],key)
      if {[info exists rank_of($chain,$key)]} {
        return [expr {$rank_of($chain,$key) + 1}]
      }
      set key $cell([lindex $part($p,atoms) 0 end],key)
      if {[info exists rank_of($chain,$key)]} {
        return [expr {$rank_of($chain,$key) - 1}]
      }
      return $rank_of($chain,mixed)
    }
  }
  return $rank_of($chain,$part($p,kind))
}

# Make the items of one chain and rank them
proc ::escan::order::setup_chain {chain units {earlier {}}} {
  upvar #0 ::escan::model::unit unit ::escan::units::part part
  variable path
  set parts {}
  foreach u $units {
    lappend parts {*}$unit($u,parts)
  }
  layout $chain $parts $earlier
  set interleaved [expr {[::escan::units::gating_order] eq "interleaved"}]
  set items {}
  foreach p $parts {
    set level [part_rank $chain $p]

    # Give every run and free cell of a section its own item where groups
    # may interleave, so they mix with the section's other cells
    if {$interleaved && $part($p,kind) eq "section"} {
      foreach atom $part($p,atoms) {
        lappend items [new_item $chain $p $part($p,unit) $part($p,key) $level \
          [list $atom]]
      }
      continue
    }
    lappend items [new_item $chain $p $part($p,unit) $part($p,key) $level \
      $part($p,atoms)]
  }
  set start [new_anchor $chain [::escan::cost::in_id $chain] -1]
  set finish [new_anchor $chain [::escan::cost::out_id $chain] 1000000]
  set path($chain) [list $start $finish]
  return $items
}

# Nearest cells of every chained cell, twice as many as a chain needs so
# that most cells keep enough neighbours on their own chain
proc ::escan::order::near_all {} {
  variable near_all
  variable candidates
  variable price
  array unset price
  set near_all [lrepeat [expr {$::escan::model::cells + 2 * $::escan::model::chains}] {}]
  set active $::escan::units::active
  foreach cell $active near [::escan::cluster::knn $active [expr {2 * $candidates}]] {
    lset near_all $cell $near
  }
}

# Nearest cells of the same chain with link costs both ways, best first
proc ::escan::order::near_lists {cells} {
  variable out_near
  variable in_near
  variable candidates
  variable near_all
  variable owner
  variable item_chain
  variable price

  # Keep the neighbours on the same chain, pricing each link once
  foreach cell $cells {
    set chain [lindex $item_chain [lindex $owner $cell]]
    set outgoing {}
    set incoming {}
    set kept 0
    foreach other [lindex $near_all $cell] {
      if {[lindex $item_chain [lindex $owner $other]] != $chain} {
        continue
      }
      if {![info exists price($cell,$other)]} {
        set price($cell,$other) [::escan::cost::fast $cell $other]
      }
      if {![info exists price($other,$cell)]} {
        set price($other,$cell) [::escan::cost::fast $other $cell]
      }
      lappend outgoing $other $price($cell,$other)
      lappend incoming $other $price($other,$cell)
      if {[incr kept] == $candidates} {
        break
      }
    }
    lset out_near $cell [lsort -stride 2 -real -index 1 $outgoing]
    lset in_near $cell [lsort -stride 2 -real -index 1 $incoming]
  }
}

proc ::escan::order::chain_cells {chain} {
  variable path
  variable atoms
  set cells {}
  foreach id [lrange $path($chain) 1 end-1] {
    foreach atom [lindex $atoms $id] {
      lappend cells {*}$atom
    }
  }
  return $cells
}

# Nearest-neighbour start: from the scan-in port, always to the nearest
# unvisited item of the lowest open rank
proc ::escan::order::greedy {chain items} {
  variable path
  variable rank
  variable owner
  variable atoms
  variable last
  set qx $::escan::cost::qx
  set qy $::escan::cost::qy

  set levels {}
  foreach id $items {
    set level [lindex $rank $id]
    if {![info exists by_level($level)]} {
      lappend levels $level
    }
    lappend by_level($level) $id
  }
  lassign $path($chain) start finish
  set order [list $start]
  set current [lindex $last $start]
  foreach level [lsort -integer $levels] {
    set cells {}
    foreach id $by_level($level) {
      foreach atom [lindex $atoms $id] {
        lappend cells {*}$atom
      }
    }
    ::escan::cluster::grid_make $cells
    while {$::escan::cluster::grid(count) > 0} {
      set cell [::escan::cluster::grid_nearest [lindex $qx $current] [lindex $qy $current]]
      set id [lindex $owner $cell]
      if {[llength [lindex $atoms $id]] > 1} {
        enter_item $id $cell $current
      }
      foreach atom [lindex $atoms $id] {
        foreach member $atom {
          ::escan::cluster::grid_remove $member
        }
      }
      lappend order $id
      set current [lindex $last $id]
    }
  }
  lappend order $finish
  set path($chain) $order
}

# Order an item's atoms from the one holding ENTRY, nearest next
proc ::escan::order::enter_item {id entry previous} {
  variable atoms
  set qx $::escan::cost::qx
  set qy $::escan::cost::qy
  set px $::escan::cost::px
  set py $::escan::cost::py
  set left [lindex $atoms $id]
  set start 0
  set index 0
  foreach atom $left {
    if {$entry in $atom} {
      set start $index
      break
    }
    incr index
  }
  set atom [lindex $left $start]
  set left [lreplace $left $start $start]
  set order [list $atom]
  set x [lindex $qx [lindex $atom end]]
  set y [lindex $qy [lindex $atom end]]
  while {[llength $left]} {
    set best 0
    set best_d Inf
    set index 0
    foreach atom $left {
      set head [lindex $atom 0]
      set d [expr {abs([lindex $px $head] - $x) + abs([lindex $py $head] - $y)}]
      if {$d < $best_d} {
        set best $index
        set best_d $d
      }
      incr index
    }
    set atom [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $atom
    set x [lindex $qx [lindex $atom end]]
    set y [lindex $qy [lindex $atom end]]
  }
  lset atoms $id $order
  refresh $id
  inner $id $previous -1
}

# Improve an item's inner order as a path between two fixed neighbours
proc ::escan::order::inner {id previous next} {
  variable atoms
  variable atom_owner
  set pieces [lindex $atoms $id]
  set m [llength $pieces]
  if {$m < 2} {
    return
  }
  set heads {}
  set tails {}
  set forward {}
  set backward {}
  set turnable {}
  set levels {}
  set turned {}
  set index 0
  foreach atom $pieces {
    lappend heads [lindex $atom 0]
    lappend tails [lindex $atom end]
    set cost 0.0
    set before ""
    foreach cell $atom {
      lset atom_owner $cell $index
      if {$before ne ""} {
        set cost [expr {$cost + [::escan::cost::fast $before $cell]}]
      }
      set before $cell
    }
    lappend forward $cost
    lappend backward 0.0
    lappend turnable [expr {[llength $atom] == 1}]
    lappend levels 0
    lappend turned 0
    incr index
  }
  lappend heads $previous $next
  lappend tails $previous $next
  lappend forward 0.0 0.0
  lappend backward 0.0 0.0
  lappend turnable 0 0
  lappend levels -1 1
  lappend turned 0 0
  set order [list $m]
  for {set i 0} {$i < $m} {incr i} {
    lappend order $i
  }
  lappend order [expr {$m + 1}]

  improve order heads tails forward backward turnable levels atom_owner turned

  # Release the cells and store the new order
  set result {}
  foreach i [lrange $order 1 end-1] {
    set atom [lindex $pieces $i]
    foreach cell $atom {
      lset atom_owner $cell -1
    }
    lappend result $atom
  }
  lset atoms $id $result
  refresh $id
}

# Asymmetric 2-opt and Or-opt over the nearest candidates, with a queue of
# items whose links changed. Anchors sit at both ends of PATH and never move;
# ranks must not decrease along the path.
proc ::escan::order::improve {pathName firstName lastName fwdName bwdName
    turnName rankName ownerName flipName {start ""}} {
  upvar 1 $pathName path $firstName first $lastName last $fwdName fwd \
    $bwdName bwd $turnName turnable $rankName rank $ownerName owner \
    $flipName flip
  variable out_near
  variable in_near
  variable epsilon
  set n [llength $path]
  if {$n < 4} {
    return
  }

  # Index positions and the cost of each link both ways
  set count [llength $first]
  set pos [lrepeat $count -1]
  set succ [lrepeat $count 0.0]
  set back [lrepeat $count 0.0]
  for {set i 0} {$i < $n} {incr i} {
    lset pos [lindex $path $i] $i
  }
  for {set i 0} {$i < $n - 1} {incr i} {
    set a [lindex $path $i]
    set b [lindex $path $i+1]
    lset succ $a [::escan::cost::fast [lindex $last $a] [lindex $first $b]]
    lset back $a [::escan::cost::fast [lindex $first $b] [lindex $last $a]]
  }

  set queue [expr {$start eq "" ? [lrange $path 1 end-1] : $start}]
  set queued [lrepeat $count 0]
  foreach a $queue {
    lset queued $a 1
  }
  set head 0
  while {$head < [llength $queue]} {
    set a [lindex $queue $head]
    incr head
    if {$head > 4096} {
      set queue [lrange $queue $head end]
      set head 0
    }
    lset queued $a 0
    set i [lindex $pos $a]
    if {$i < 1 || $i > $n - 2} {
      continue
    }
    set move ""

    # Collect 2-opt moves that add a link at one end of item a
    set tries {}
    set fa [lindex $first $a]
    set la [lindex $last $a]
    set limit [lindex $succ $a]
    foreach {g cost} [lindex $out_near $la] {
      if {$cost >= $limit - $epsilon} {
        break
      }
      set c [lindex $owner $g]
      if {$c < 0 || [set j [lindex $pos $c]] <= $i || $g != [lindex $last $c]} {
        continue
      }
      lappend tries $i $j outer $cost
    }
    foreach {g cost} [lindex $in_near $la] {
      if {$cost >= $limit - $epsilon} {
        break
      }
      set c [lindex $owner $g]
      if {$c < 0 || [set j [lindex $pos $c]] < 0 || $j >= $i || $g != [lindex $last $c]} {
        continue
      }
      lappend tries $j $i outer $cost
    }
    set limit [lindex $succ [lindex $path $i-1]]
    foreach {g cost} [lindex $out_near $fa] {
      if {$cost >= $limit - $epsilon} {
        break
      }
      set c [lindex $owner $g]
      if {$c < 0 || [set j [lindex $pos $c]] <= $i || $g != [lindex $first $c]} {
        continue
      }
      lappend tries [expr {$i - 1}] [expr {$j - 1}] inner $cost
    }
    foreach {g cost} [lindex $in_near $fa] {
      if {$cost >= $limit - $epsilon} {
        break
      }
      set c [lindex $owner $g]
      if {$c < 0 || [set j [lindex $pos $c]] < 1 || $j >= $i || $g != [lindex $first $c]} {
        continue
      }
      lappend tries [expr {$j - 1}] [expr {$i - 1}] inner $cost
    }

    # Price each reversal of path[lo+1 .. hi]
    foreach {lo hi side cost} $tries {
      if {$hi > $n - 2 || $lo < 0 || $hi <= $lo} {
        continue
      }
      set u [lindex $path $lo]
      set v [lindex $path $lo+1]
      set w [lindex $path $hi]
      set x [lindex $path $hi+1]
      if {[lindex $rank $v] != [lindex $rank $w]} {
        continue
      }
      if {$hi == $lo + 1 && [lindex $first $v] == [lindex $last $v]} {
        continue
      }
      if {$side eq "outer"} {
        set added $cost
        set other [::escan::cost::fast [lindex $first $v] [lindex $first $x]]
      } else {
        set added [::escan::cost::fast [lindex $last $u] [lindex $last $w]]
        set other $cost
      }
      set delta [expr {$added + $other - [lindex $succ $u] - [lindex $succ $w]}]

      # Reversal can make the inner links cheaper too, so price them always
      set ok 1
      for {set k [expr {$lo + 1}]} {$k <= $hi} {incr k} {
        set b [lindex $path $k]
        if {![lindex $turnable $b]} {
          set ok 0
          break
        }
        set delta [expr {$delta + [lindex $bwd $b] - [lindex $fwd $b]}]
        if {$k < $hi} {
          set delta [expr {$delta + [lindex $back $b] - [lindex $succ $b]}]
        }
      }
      if {$ok && $delta < -$epsilon} {
        set move [list reverse $lo $hi $added $other]
        break
      }
    }

    # Move a run of one to three items that starts at a (Or-opt)
    if {$move eq ""} {
      for {set k 1} {$k <= 3 && $move eq ""} {incr k} {
        set e [expr {$i + $k - 1}]
        if {$e > $n - 2} {
          break
        }
        set p [lindex $path $i-1]
        set se [lindex $path $e]
        set q [lindex $path $e+1]
        set lse [lindex $last $se]

        # Skip the run when no candidate link is short enough to pay
        set bound [expr {[lindex $succ $p] + [lindex $succ $se] - $epsilon}]
        set nearest_in [lindex $in_near $fa 1]
        set nearest_out [lindex $out_near $lse 1]
        if {($nearest_in eq "" || $nearest_in >= $bound)
            && ($nearest_out eq "" || $nearest_out >= $bound)} {
          continue
        }
        set gain [expr {[lindex $succ $p] + [lindex $succ $se]
          - [::escan::cost::fast [lindex $last $p] [lindex $first $q]]}]
        if {$gain <= $epsilon} {
          continue
        }
        set r0 [lindex $rank $a]
        set re [lindex $rank $se]

        # Insert after an item whose exit is near a's entry
        foreach {g cost} [lindex $in_near $fa] {
          if {$cost >= $gain - $epsilon} {
            break
          }
          set c [lindex $owner $g]
          if {$c < 0 || [set t [lindex $pos $c]] < 0 || $g != [lindex $last $c]
              || ($t >= $i - 1 && $t <= $e) || $t > $n - 2} {
            continue
          }
          set d [lindex $path $t+1]
          if {[lindex $rank $c] > $r0 || $re > [lindex $rank $d]} {
            continue
          }
          set delta [expr {$cost + [::escan::cost::fast $lse [lindex $first $d]]
            - [lindex $succ $c] - $gain}]
          if {$delta < -$epsilon} {
            set move [list shift $i $e $t]
            break
          }
        }
        if {$move ne ""} {
          break
        }

        # Insert before an item whose entry is near the run's exit
        foreach {g cost} [lindex $out_near $lse] {
          if {$cost >= $gain - $epsilon} {
            break
          }
          set c [lindex $owner $g]
          if {$c < 0 || [set t [lindex $pos $c]] < 1 || $g != [lindex $first $c]} {
            continue
          }
          set t [expr {$t - 1}]
          if {$t >= $i - 1 && $t <= $e} {
            continue
          }
          set b [lindex $path $t]
          if {[lindex $rank $b] > $r0 || $re > [lindex $rank $c]} {
            continue
          }
          set delta [expr {[::escan::cost::fast [lindex $last $b] $fa] + $cost
            - [lindex $succ $b] - $gain}]
          if {$delta < -$epsilon} {
            set move [list shift $i $e $t]
            break
          }
        }
      }
    }

    if {$move eq ""} {
      continue
    }

    # Apply the move and queue the items whose links changed
    set touched {}
    if {[lindex $move 0] eq "reverse"} {
      lassign $move - lo hi added other
      set u [lindex $path $lo]
      set x [lindex $path $hi+1]
      set segment [lrange $path $lo+1 $hi]

      # Inner links keep their costs, read the other way round
      set updates {}
      for {set k [expr {$lo + 1}]} {$k < $hi} {incr k} {
        set b [lindex $path $k]
        lappend updates [lindex $path $k+1] [lindex $back $b] [lindex $succ $b]
      }
      foreach b $segment {
        set swap [lindex $first $b]
        lset first $b [lindex $last $b]
        lset last $b $swap
        set swap [lindex $fwd $b]
        lset fwd $b [lindex $bwd $b]
        lset bwd $b $swap
        lset flip $b [expr {1 - [lindex $flip $b]}]
      }
      set path [lreplace $path[set path {}] $lo+1 $hi {*}[lreverse $segment]]
      for {set k [expr {$lo + 1}]} {$k <= $hi} {incr k} {
        lset pos [lindex $path $k] $k
      }
      foreach {item forward backward} $updates {
        lset succ $item $forward
        lset back $item $backward
      }
      set v [lindex $path $hi]
      lset succ $u $added
      lset back $u [::escan::cost::fast [lindex $first [lindex $path $lo+1]] [lindex $last $u]]
      lset succ $v $other
      lset back $v [::escan::cost::fast [lindex $first $x] [lindex $last $v]]
      set touched [list $u [lindex $path $lo+1] $v $x]
    } else {
      lassign $move - i e t
      set k [expr {$e - $i + 1}]
      set p [lindex $path $i-1]
      set q [lindex $path $e+1]
      set c [lindex $path $t]
      set d [lindex $path $t+1]
      set s0 [lindex $path $i]
      set se [lindex $path $e]
      set segment [lrange $path $i $e]
      set path [lreplace $path[set path {}] $i $e]
      set at [expr {$t < $i ? $t + 1 : $t - $k + 1}]
      set path [linsert $path[set path {}] $at {*}$segment]
      set from [expr {min($i, $t)}]
      set to [expr {max($e, $t + 1)}]
      for {set m $from} {$m <= $to} {incr m} {
        lset pos [lindex $path $m] $m
      }
      foreach {from_item to_item} [list $p $q $c $s0 $se $d] {
        lset succ $from_item [::escan::cost::fast [lindex $last $from_item] [lindex $first $to_item]]
        lset back $from_item [::escan::cost::fast [lindex $first $to_item] [lindex $last $from_item]]
      }
      set touched [list $p $q $c $d $s0 $se]
    }
    foreach b $touched {
      set at [lindex $pos $b]
      if {$at >= 1 && $at <= $n - 2 && ![lindex $queued $b]} {
        lset queued $b 1
        lappend queue $b
      }
    }
  }
}

# Improve one chain: outer order, then each item's inner order, then the
# outer order again with the new item ends. START limits the first pass to
# the items around a change.
proc ::escan::order::polish {chain {start ""}} {
  variable path
  variable first
  variable last
  variable fwd
  variable bwd
  variable reversible
  variable rank
  variable owner
  variable flip
  variable atoms

  set order $path($chain)
  improve order first last fwd bwd reversible rank owner flip $start
  settle [lrange $order 1 end-1]
  set moved {}
  for {set k 1} {$k < [llength $order] - 1} {incr k} {
    set id [lindex $order $k]
    if {[llength [lindex $atoms $id]] > 1} {
      set ends [list [lindex $first $id] [lindex $last $id]]
      inner $id [lindex $last [lindex $order $k-1]] [lindex $first [lindex $order $k+1]]
      if {$ends ne [list [lindex $first $id] [lindex $last $id]]} {
        lappend moved [lindex $order $k-1] $id [lindex $order $k+1]
      }
    }
  }
  if {[llength $moved]} {
    improve order first last fwd bwd reversible rank owner flip $moved
    settle [lrange $order 1 end-1]
  }
  set path($chain) $order
}

proc ::escan::order::chain_length {chain} {
  variable path
  variable item_size
  set n 0
  foreach id $path($chain) {
    incr n [lindex $item_size $id]
  }
  return $n
}

# An item that holds only some cells of its unit stays on its chain, because
# the unit must stay whole
proc ::escan::order::movable {id} {
  upvar #0 ::escan::model::unit unit ::escan::units::part part
  variable item_unit
  variable item_part
  variable item_size
  set u [lindex $item_unit $id]
  if {$u < 0 || [llength $unit($u,parts)] != 1 || $unit($u,port) ne ""
      || [lindex $item_size $id] != $unit($u,size)} {
    return 0
  }
  return [expr {$part([lindex $item_part $id],kind) eq "section"}]
}

# Moves and swaps of units between neighbouring chains that keep every
# length within one of the others; returns each changed chain with the
# items whose links changed
proc ::escan::order::exchange {chains} {
  upvar #0 ::escan::model::max_length limit
  variable path
  variable first
  variable last
  variable rank
  variable owner
  variable item_key
  variable item_chain
  variable item_size
  variable item_unit
  variable near_all
  variable rank_of
  variable epsilon
  variable candidates

  # Index every chain
  set count [llength $first]
  set pos [lrepeat $count -1]
  set succ [lrepeat $count 0.0]
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set order $path($c)
    set n [llength $order]
    for {set i 0} {$i < $n} {incr i} {
      set a [lindex $order $i]
      lset pos $a $i
      if {$i < $n - 1} {
        lset succ $a [::escan::cost::fast [lindex $last $a] [lindex $first [lindex $order $i+1]]]
      }
    }
    lappend lengths [chain_length $c]
  }
  set sorted [lsort -integer $lengths]
  set spread [expr {max(1, [lindex $sorted end] - [lindex $sorted 0])}]

  set items {}
  set free [lrepeat $count 0]
  for {set id 0} {$id < $count} {incr id} {
    if {[lindex $item_unit $id] >= 0 && [movable $id]} {
      lappend items $id
      lset free $id 1
    }
  }
  set items [::escan::optimise::shuffle $items]
  set changed [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set moves 0
    foreach a $items {
      set from [lindex $item_chain $a]
      set i [lindex $pos $a]
      set order_x $path($from)
      set p [lindex $order_x $i-1]
      set q [lindex $order_x $i+1]
      set fa [lindex $first $a]
      set la [lindex $last $a]
      set na [lindex $item_size $a]
      set gain [expr {[lindex $succ $p] + [lindex $succ $a]
        - [::escan::cost::fast [lindex $last $p] [lindex $first $q]]}]
      set best ""
      set best_delta -$epsilon
      set seen {}
      set reach [expr {$candidates - 1}]
      foreach g [concat [lrange [lindex $near_all $fa] 0 $reach] [lrange [lindex $near_all $la] 0 $reach]] {
        set c [lindex $owner $g]
        if {$c < 0 || $c in $seen} {
          continue
        }
        lappend seen $c
        set to [lindex $item_chain $c]
        if {$to == $from || ![info exists rank_of($to,[lindex $item_key $a])]} {
          continue
        }
        set level $rank_of($to,[lindex $item_key $a])
        set order_y $path($to)
        set t [lindex $pos $c]

        # Move a next to c
        if {[fits $lengths $from $to [expr {-$na}] $na $spread $limit]} {
          set d [lindex $order_y $t+1]
          if {[lindex $rank $c] <= $level && $level <= [lindex $rank $d]} {
            set delta [expr {[::escan::cost::fast [lindex $last $c] $fa]
              + [::escan::cost::fast $la [lindex $first $d]] - [lindex $succ $c] - $gain}]
            if {$delta < $best_delta} {
              set best [list move $a $to $t]
              set best_delta $delta
            }
          }
          set b [lindex $order_y $t-1]
          if {[lindex $rank $b] <= $level && $level <= [lindex $rank $c]} {
            set delta [expr {[::escan::cost::fast [lindex $last $b] $fa]
              + [::escan::cost::fast $la [lindex $first $c]] - [lindex $succ $b] - $gain}]
            if {$delta < $best_delta} {
              set best [list move $a $to [expr {$t - 1}]]
              set best_delta $delta
            }
          }
        }

        # Swap a and c in place
        set nc [lindex $item_size $c]
        if {[lindex $free $c] && [lindex $item_key $c] eq [lindex $item_key $a]
            && [fits $lengths $from $to [expr {$nc - $na}] [expr {$na - $nc}] $spread $limit]} {
          set b [lindex $order_y $t-1]
          set d [lindex $order_y $t+1]
          set fc [lindex $first $c]
          set lc [lindex $last $c]
          set delta [expr {[::escan::cost::fast [lindex $last $b] $fa]
            + [::escan::cost::fast $la [lindex $first $d]]
            - [lindex $succ $b] - [lindex $succ $c]
            + [::escan::cost::fast [lindex $last $p] $fc]
            + [::escan::cost::fast $lc [lindex $first $q]]
            - [lindex $succ $p] - [lindex $succ $a]}]
          if {$delta < $best_delta} {
            set best [list swap $a $c]
            set best_delta $delta
          }
        }
      }
      if {$best eq ""} {
        continue
      }

      # Apply the best change and update the links it touched
      incr moves
      if {[lindex $best 0] eq "move"} {
        lassign $best - a to t
        set order_y $path($to)
        set c [lindex $order_y $t]
        set d [lindex $order_y $t+1]
        set path($from) [lreplace $order_x $i $i]
        set path($to) [linsert $order_y $t+1 $a]
        lset item_chain $a $to
        lset rank $a $rank_of($to,[lindex $item_key $a])
        lset lengths $from [expr {[lindex $lengths $from] - $na}]
        lset lengths $to [expr {[lindex $lengths $to] + $na}]
        set links [list $p $q $c $a $a $d]
      } else {
        lassign $best - a c
        set to [lindex $item_chain $c]
        set t [lindex $pos $c]
        set nc [lindex $item_size $c]
        set b [lindex $path($to) $t-1]
        set d [lindex $path($to) $t+1]
        lset path($from) $i $c
        lset path($to) $t $a
        lset item_chain $a $to
        lset item_chain $c $from
        lset rank $a $rank_of($to,[lindex $item_key $a])
        lset rank $c $rank_of($from,[lindex $item_key $c])
        lset lengths $from [expr {[lindex $lengths $from] - $na + $nc}]
        lset lengths $to [expr {[lindex $lengths $to] + $na - $nc}]
        set links [list $p $c $c $q $b $a $a $d]
      }
      foreach {x y} $links {
        lset succ $x [::escan::cost::fast [lindex $last $x] [lindex $first $y]]
        dict lappend changed [lindex $item_chain $x] $x
        dict lappend changed [lindex $item_chain $y] $y
      }
      foreach chain [list $from $to] {
        set k 0
        foreach b $path($chain) {
          lset pos $b $k
          incr k
        }
      }
    }
    if {$moves == 0} {
      break
    }
  }
  return $changed
}

proc ::escan::order::fits {lengths from to change_from change_to spread limit} {
  set new_from [expr {[lindex $lengths $from] + $change_from}]
  set new_to [expr {[lindex $lengths $to] + $change_to}]
  lset lengths $from $new_from
  lset lengths $to $new_to
  set sorted [lsort -integer $lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > $spread} {
    return 0
  }
  if {$change_to > 0 && $new_to > $limit} {
    return 0
  }
  if {$change_from > 0 && $new_from > $limit} {
    return 0
  }
  return 1
}

# Order every chain from its units, then trade units between chains
proc ::escan::order::run {assignment} {
  variable path
  set chains [llength $assignment]

  # Build the items and candidate lists of each chain
  reset
  set chain 0
  foreach units $assignment {
    set items($chain) [setup_chain $chain $units]
    incr chain
  }
  near_all
  for {set c 0} {$c < $chains} {incr c} {
    near_lists [cells_of $items($c)]
  }

  # Start each chain greedily and improve it
  for {set c 0} {$c < $chains} {incr c} {
    greedy $c $items($c)
    polish $c
  }
  ::escan::optimise::lap order

  # Trade units between chains, then improve around each change
  set changed [exchange $chains]
  dict for {c touched} $changed {
    set touched [lsort -unique -integer $touched]
    set cells [cells_of $touched]
    foreach cell $cells {
      lappend cells {*}[lindex $::escan::order::near_all $cell]
    }
    near_lists [lsort -unique -integer $cells]
    polish $c [lsearch -all -inline -not -exact $touched [lindex $path($c) 0]]
  }
  ::escan::optimise::lap exchange

  set result {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend result [chain_cells $c]
  }
  return $result
}

proc ::escan::order::cells_of {items} {
  variable atoms
  set cells {}
  foreach id $items {
    foreach atom [lindex $atoms $id] {
      lappend cells {*}$atom
    }
  }
  return $cells
}
