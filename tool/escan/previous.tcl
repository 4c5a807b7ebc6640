# Chains seeded from a previous netlist

namespace eval ::escan::previous {
  variable chain_of
  variable position
}

# PREVIOUS holds, for each previous chain index, its surviving cell ids in
# shift order. Returns the new cell order of every chain.
proc ::escan::previous::run {previous} {
  upvar #0 ::escan::model::unit unit ::escan::model::cell cell
  variable chain_of
  variable position
  set chains $::escan::model::chains
  set total [llength $::escan::units::active]

  # Record where each survivor was
  array unset chain_of
  array unset position
  set survivors 0
  foreach {c ids} $previous {
    if {![string is entier -strict $c] || $c < 0 || $c >= $chains} {
      continue
    }
    set at 0
    foreach id $ids {
      if {[string is entier -strict $id] && $id >= 0 && $id < $::escan::model::cells
          && !$cell($id,excluded) && ![info exists chain_of($id)]} {
        set chain_of($id) $c
        set position($id) $at
        incr at
        incr survivors
      }
    }
    set before($c) $ids
  }

  # Keep each unit on the chain that holds most of its survivors
  set clusters [lrepeat $chains {}]
  set placed {}
  set fresh {}
  for {set u 0} {$u < $::escan::model::units} {incr u} {
    array unset votes
    foreach id $unit($u,cells) {
      if {[info exists chain_of($id)]} {
        incr votes($chain_of($id))
      }
    }
    set best ""
    foreach c [lsort -integer [array names votes]] {
      if {$best eq "" || $votes($c) > $votes($best)} {
        set best $c
      }
    }
    if {$unit($u,port) ne ""} {
      set best $unit($u,port)
    }
    if {$best eq ""} {
      lappend fresh $u
    } else {
      lset clusters $best [concat [lindex $clusters $best] $u]
      lappend placed $u
    }
  }
  ::escan::cluster::cross_lists

  # Put each new unit on the chain of its nearest survivor, on its own tree
  # where that tree has survivors
  set root_index $::escan::cost::root_index
  set anchors [dict create]
  foreach u $placed {
    foreach id $unit($u,cells) {
      dict lappend anchors [lindex $root_index $id] $id
      dict lappend anchors all $id
    }
  }
  set home [lrepeat $::escan::model::units -1]
  set owner [lrepeat $::escan::model::cells -1]
  for {set c 0} {$c < $chains} {incr c} {
    foreach u [lindex $clusters $c] {
      lset home $u $c
      foreach id $unit($u,cells) {
        lset owner $id $u
      }
    }
  }
  set by_tree [dict create]
  foreach u $fresh {
    set root [lindex $root_index [lindex $unit($u,cells) 0]]
    dict lappend by_tree [expr {[dict exists $anchors $root] ? $root : "all"}] $u
  }
  set spare 0
  foreach tree [lsort [dict keys $by_tree]] {
    if {[dict exists $anchors $tree]} {
      ::escan::cluster::grid_make [dict get $anchors $tree]
    }
    foreach u [dict get $by_tree $tree] {
      lassign [::escan::units::centre $unit($u,cells)] x y
      if {[dict exists $anchors $tree]} {
        set c [lindex $home [lindex $owner [::escan::cluster::grid_nearest $x $y]]]
      } else {
        set c [expr {$spare % $chains}]
        incr spare
      }
      lset clusters $c [concat [lindex $clusters $c] $u]
    }
  }
  ::escan::optimise::lap survivors

  # Rebalance with the fewest moves, taking new units first
  ::escan::balance::setup $clusters
  rebalance $chains $total
  set assignment {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend assignment $::escan::balance::members($c)
  }
  ::escan::optimise::lap repair

  # Rebuild each chain in its previous order, then add what is new
  set orders [build $assignment]

  # Count survivors that changed chain or neighbour
  set moved 0
  foreach c [array names before] {
    set kept {}
    foreach id $before($c) {
      if {[info exists chain_of($id)] && $chain_of($id) == $c} {
        lappend kept $id
      }
    }
    set n [llength $kept]
    for {set k 0} {$k < $n} {incr k} {
      set id [lindex $kept $k]
      set was($id) [list $c [expr {$k > 0 ? [lindex $kept $k-1] : "in"}] \
        [expr {$k < $n - 1 ? [lindex $kept $k+1] : "out"}]]
    }
  }
  set c 0
  foreach order $orders {
    set n [llength $order]
    for {set k 0} {$k < $n} {incr k} {
      set id [lindex $order $k]
      if {![info exists was($id)]} {
        continue
      }
      set now [list $c [expr {$k > 0 ? [lindex $order $k-1] : "in"}] \
        [expr {$k < $n - 1 ? [lindex $order $k+1] : "out"}]]
      if {$now ne $was($id)} {
        incr moved
      }
    }
    incr c
  }
  set ::escan::model::stats(moved) $moved
  set ::escan::model::stats(survivors) $survivors
  set ::escan::model::stats(new) [expr {$total - $survivors}]
  ::escan::optimise::lap order
  return $orders
}

proc ::escan::previous::survivors_in {u} {
  upvar #0 ::escan::model::unit unit
  variable chain_of
  set n 0
  foreach id $unit($u,cells) {
    if {[info exists chain_of($id)]} {
      incr n
    }
  }
  return $n
}

# Move units straight from long chains to short ones, new units and then the
# cheapest survivors first, with the pair programme where sizes do not fit
proc ::escan::previous::rebalance {chains total} {
  variable chain_of
  ::escan::balance::set_targets $chains $total
  set clusters [::escan::balance::live]
  for {set c 0} {$c < $chains} {incr c} {
    if {$c ni $clusters} {
      lappend clusters $c
    }
  }
  set guard [expr {4 * $::escan::model::units + 16}]
  while {[incr guard -1] > 0} {
    set givers {}
    set takers {}
    set over 0
    set under 0
    foreach k $clusters {
      set n [lindex $::escan::balance::size $k]
      set low [lindex $::escan::balance::low $k]
      set high [lindex $::escan::balance::high $k]
      if {$n > $high} {
        incr over
      }
      if {$n < $low} {
        incr under
      }
    }
    if {$over == 0 && $under == 0} {
      break
    }

    # Pair clusters with surplus and room
    foreach k $clusters {
      set n [lindex $::escan::balance::size $k]
      set low [lindex $::escan::balance::low $k]
      set high [lindex $::escan::balance::high $k]
      if {$n > $high || ($over == 0 && $n > $low)} {
        lappend givers $k [expr {$n - ($over ? $high : $low)}]
      }
      if {$n < $low || ($under == 0 && $n < $high)} {
        lappend takers $k [expr {($under ? $low : $high) - $n}]
      }
    }

    # Pick the cheapest single move
    set best ""
    set best_cost Inf
    foreach {from surplus} $givers {
      foreach u $::escan::balance::members($from) {
        if {[info exists ::escan::balance::big($u)]} {
          continue
        }
        set n [lindex $::escan::balance::unit_size $u]
        if {$n > $surplus} {
          continue
        }
        set kept [survivors_in $u]
        foreach {to room} $takers {
          if {$to == $from || $n > $room} {
            continue
          }
          set cost [expr {$kept * 1.0e6 + [::escan::balance::reach $u $to]}]
          if {$cost < $best_cost} {
            set best [list $u $to]
            set best_cost $cost
          }
        }
      }
    }
    if {$best ne ""} {
      ::escan::balance::move {*}$best
      continue
    }

    # Let the pair programme trade units of unequal size
    set fixed 0
    foreach {from surplus} $givers {
      foreach {to room} $takers {
        if {$from != $to && [::escan::balance::pair_programme $from $to]} {
          set fixed 1
          break
        }
      }
      if {$fixed} {
        break
      }
    }
    if {!$fixed} {
      break
    }
  }

  # Name the units that keep the lengths apart
  set ::escan::balance::forcing [lsort -integer [array names ::escan::balance::big]]
  foreach k $clusters {
    if {[::escan::balance::deviation $k]} {
      foreach u $::escan::balance::members($k) {
        if {[lindex $::escan::balance::unit_size $u] > 1 && $u ni $::escan::balance::forcing} {
          lappend ::escan::balance::forcing $u
        }
      }
    }
  }
}

proc ::escan::previous::build {assignment} {
  upvar #0 ::escan::model::cell cell ::escan::model::unit unit
  variable chain_of
  variable position
  set chains [llength $assignment]

  ::escan::order::reset
  ::escan::order::near_all
  set orders {}
  for {set c 0} {$c < $chains} {incr c} {

    # Find where each clock section's survivors began
    set earlier [dict create]
    foreach u [lindex $assignment $c] {
      foreach id $unit($u,cells) {
        if {[info exists chain_of($id)] && $chain_of($id) == $c} {
          set key $cell($id,key)
          if {![dict exists $earlier $key] || $position($id) < [dict get $earlier $key]} {
            dict set earlier $key $position($id)
          }
        }
      }
    }
    set items [::escan::order::setup_chain $c [lindex $assignment $c] $earlier]
    ::escan::order::near_lists [::escan::order::cells_of $items]

    # Order each item's surviving atoms as before and hold back the new ones
    set kept {}
    set added {}
    foreach id $items {
      set old {}
      set new {}
      foreach atom [lindex $::escan::order::atoms $id] {
        set at ""
        foreach member $atom {
          if {[info exists chain_of($member)] && $chain_of($member) == $c} {
            set at [expr {$at eq "" ? $position($member) : min($at, $position($member))}]
          }
        }
        if {$at eq ""} {
          lappend new $atom
        } else {
          lappend old [list $at $atom]
        }
      }
      if {![llength $old]} {
        lappend added $id
        continue
      }
      set old [lsort -integer -index 0 $old]
      lset ::escan::order::atoms $id [lmap entry $old {lindex $entry 1}]
      ::escan::order::refresh $id
      set late($id) $new
      lappend kept [list [lindex $::escan::order::rank $id] [lindex $old 0 0] $id]
    }

    # Lay out the survivors by section, then by previous position
    set sequence [lsort -integer -index 1 $kept]
    set sequence [lsort -integer -index 0 $sequence]
    lassign $::escan::order::path($c) start finish
    set path [list $start]
    foreach entry $sequence {
      lappend path [lindex $entry 2]
    }
    lappend path $finish

    # Insert new items where they cost least
    foreach id $added {
      if {[llength [lindex $::escan::order::atoms $id]] > 1} {
        ::escan::order::enter_item $id [lindex $::escan::order::atoms $id 0 0] -1
      }
      set path [insert_item $path $id]
    }

    # Insert new cells into surviving items
    for {set k 1} {$k < [llength $path] - 1} {incr k} {
      set id [lindex $path $k]
      if {![info exists late($id)] || ![llength $late($id)]} {
        continue
      }
      set before_cell [lindex $::escan::order::last [lindex $path $k-1]]
      set after_cell [lindex $::escan::order::first [lindex $path $k+1]]
      foreach atom $late($id) {
        insert_atom $id $atom $before_cell $after_cell
      }
    }
    array unset late
    set ::escan::order::path($c) $path
    lappend orders [::escan::order::chain_cells $c]
  }
  return $orders
}

# Cheapest rank-respecting place for item ID in PATH
proc ::escan::previous::insert_item {path id} {
  set first $::escan::order::first
  set last $::escan::order::last
  set rank $::escan::order::rank
  set level [lindex $rank $id]
  set entry [lindex $first $id]
  set exit [lindex $last $id]
  set best 0
  set best_cost Inf
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    set a [lindex $path $k]
    set b [lindex $path $k+1]
    if {[lindex $rank $a] > $level || [lindex $rank $b] < $level} {
      continue
    }
    set cost [expr {[::escan::cost::fast [lindex $last $a] $entry]
      + [::escan::cost::fast $exit [lindex $first $b]]
      - [::escan::cost::fast [lindex $last $a] [lindex $first $b]]}]
    if {$cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  return [linsert $path [expr {$best + 1}] $id]
}

# Cheapest place for a new atom inside a surviving item
proc ::escan::previous::insert_atom {id atom before_cell after_cell} {
  set atoms [lindex $::escan::order::atoms $id]
  set head [lindex $atom 0]
  set tail [lindex $atom end]
  set best 0
  set best_cost Inf
  set n [llength $atoms]
  for {set k 0} {$k <= $n} {incr k} {
    set a [expr {$k > 0 ? [lindex $atoms $k-1 end] : $before_cell}]
    set b [expr {$k < $n ? [lindex $atoms $k 0] : $after_cell}]
    set cost [expr {[::escan::cost::fast $a $head] + [::escan::cost::fast $tail $b]
      - [::escan::cost::fast $a $b]}]
    if {$cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  lset ::escan::order::atoms $id [linsert $atoms $best $atom]
  ::escan::order::refresh $id
}
