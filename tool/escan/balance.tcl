# Cluster balancing and port assignment

namespace eval ::escan::balance {
  variable home {}
  variable members
  variable size {}
  variable sum_x {}
  variable sum_y {}
  variable unit_x {}
  variable unit_y {}
  variable unit_box {}
  variable unit_size {}
  variable owner {}
  variable big
  variable low {}
  variable high {}
  variable forcing {}
  variable box_cache
  variable unit_roots {}
  variable root_cells

  # Added to the reach of a unit into a cluster that lacks its tree, so that
  # a move that mixes trees is taken only where nothing else balances. It
  # stays below the price of moving a survivor after a netlist drop.
  variable mixing_um 1.0e5
}

proc ::escan::balance::setup {clusters} {
  upvar #0 ::escan::model::unit unit
  variable home
  variable members
  variable size
  variable sum_x
  variable sum_y
  variable unit_x
  variable unit_y
  variable unit_box
  variable unit_size
  variable owner
  variable box_cache
  variable unit_roots
  variable root_cells
  set px $::escan::cost::px
  set py $::escan::cost::py
  set root_index $::escan::cost::root_index

  # Measure every unit
  set unit_x {}
  set unit_y {}
  set unit_box {}
  set unit_size {}
  set unit_roots {}
  set owner [lrepeat $::escan::model::cells -1]
  for {set u 0} {$u < $::escan::model::units} {incr u} {
    set sx 0.0
    set sy 0.0
    set x0 Inf
    set x1 -Inf
    set y0 Inf
    set y1 -Inf
    foreach id $unit($u,cells) {
      set x [lindex $px $id]
      set y [lindex $py $id]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      if {$x < $x0} {set x0 $x}
      if {$x > $x1} {set x1 $x}
      if {$y < $y0} {set y0 $y}
      if {$y > $y1} {set y1 $y}
      lset owner $id $u
    }
    set n [llength $unit($u,cells)]
    set roots [dict create]
    foreach id $unit($u,cells) {
      dict incr roots [lindex $root_index $id]
    }
    lappend unit_roots $roots
    lappend unit_x [expr {$sx / $n}]
    lappend unit_y [expr {$sy / $n}]
    lappend unit_box [list $x0 $x1 $y0 $y1]
    lappend unit_size $n
  }

  # Load the clusters
  array unset members
  array unset box_cache
  array unset root_cells
  set home [lrepeat $::escan::model::units -1]
  set size {}
  set sum_x {}
  set sum_y {}
  set k 0
  foreach cluster $clusters {
    set members($k) {}
    lappend size 0
    lappend sum_x 0.0
    lappend sum_y 0.0
    foreach u $cluster {
      add $u $k
    }
    incr k
  }
}

proc ::escan::balance::add {u k} {
  variable home
  variable members
  variable size
  variable sum_x
  variable sum_y
  variable unit_x
  variable unit_y
  variable unit_size
  variable box_cache
  variable unit_roots
  variable root_cells
  unset -nocomplain box_cache($k)
  dict for {root n} [lindex $unit_roots $u] {
    incr root_cells($k,$root) $n
  }
  set n [lindex $unit_size $u]
  lset home $u $k
  lappend members($k) $u
  lset size $k [expr {[lindex $size $k] + $n}]
  lset sum_x $k [expr {[lindex $sum_x $k] + $n * [lindex $unit_x $u]}]
  lset sum_y $k [expr {[lindex $sum_y $k] + $n * [lindex $unit_y $u]}]
}

proc ::escan::balance::move {u k} {
  variable home
  variable members
  variable size
  variable sum_x
  variable sum_y
  variable unit_x
  variable unit_y
  variable unit_size
  variable box_cache
  variable unit_roots
  variable root_cells
  set from [lindex $home $u]
  unset -nocomplain box_cache($from)
  dict for {root n} [lindex $unit_roots $u] {
    if {[incr root_cells($from,$root) -$n] == 0} {
      unset root_cells($from,$root)
    }
  }
  set n [lindex $unit_size $u]
  set at [lsearch -exact -integer $members($from) $u]
  set members($from) [lreplace $members($from) $at $at]
  lset size $from [expr {[lindex $size $from] - $n}]
  lset sum_x $from [expr {[lindex $sum_x $from] - $n * [lindex $unit_x $u]}]
  lset sum_y $from [expr {[lindex $sum_y $from] - $n * [lindex $unit_y $u]}]
  add $u $k
}

# Trees of a cluster, by root index
proc ::escan::balance::roots_of {k} {
  variable root_cells
  set roots {}
  for {set root 0} {$root < $::escan::cost::root_count} {incr root} {
    if {[info exists root_cells($k,$root)]} {
      lappend roots $root
    }
  }
  return $roots
}

proc ::escan::balance::shares_tree {a b} {
  variable root_cells
  for {set root 0} {$root < $::escan::cost::root_count} {incr root} {
    if {[info exists root_cells($a,$root)] && [info exists root_cells($b,$root)]} {
      return 1
    }
  }
  return 0
}

# Does cluster K hold every tree of unit U, not counting U itself?
proc ::escan::balance::holds_trees {u k} {
  variable root_cells
  variable unit_roots
  variable home
  set own [expr {[lindex $home $u] == $k}]
  dict for {root n} [lindex $unit_roots $u] {
    if {![info exists root_cells($k,$root)] || ($own && $root_cells($k,$root) == $n)} {
      return 0
    }
  }
  return 1
}

proc ::escan::balance::centre {k} {
  variable size
  variable sum_x
  variable sum_y
  set n [lindex $size $k]
  if {$n == 0} {
    return {0.0 0.0}
  }
  return [list [expr {[lindex $sum_x $k] / $n}] [expr {[lindex $sum_y $k] / $n}]]
}

proc ::escan::balance::box {k} {
  variable members
  variable unit_box
  variable box_cache
  if {[info exists box_cache($k)]} {
    return $box_cache($k)
  }
  set x0 Inf
  set x1 -Inf
  set y0 Inf
  set y1 -Inf
  foreach u $members($k) {
    lassign [lindex $unit_box $u] a b c d
    if {$a < $x0} {set x0 $a}
    if {$b > $x1} {set x1 $b}
    if {$c < $y0} {set y0 $c}
    if {$d > $y1} {set y1 $d}
  }
  set box_cache($k) [list $x0 $x1 $y0 $y1]
  return $box_cache($k)
}

proc ::escan::balance::gap {x y box} {
  lassign $box x0 x1 y0 y1
  return [expr {max($x0 - $x, $x - $x1, 0.0) + max($y0 - $y, $y - $y1, 0.0)}]
}

proc ::escan::balance::live {} {
  variable size
  set result {}
  set k 0
  foreach n $size {
    if {$n > 0} {
      lappend result $k
    }
    incr k
  }
  return $result
}

# Does the segment from (ax, ay) to (bx, by) cross BOX? Returns the entry
# fraction along the segment, or -1.
proc ::escan::balance::crossing {ax ay bx by box} {
  lassign $box x0 x1 y0 y1
  set enter 0.0
  set leave 1.0
  foreach {start delta low high} [list $ax [expr {$bx - $ax}] $x0 $x1 \
      $ay [expr {$by - $ay}] $y0 $y1] {
    if {$delta == 0.0} {
      if {$start < $low || $start > $high} {
        return -1
      }
      continue
    }
    set t1 [expr {($low - $start) / $delta}]
    set t2 [expr {($high - $start) / $delta}]
    if {$t1 > $t2} {
      lassign [list $t2 $t1] t1 t2
    }
    set enter [expr {max($enter, $t1)}]
    set leave [expr {min($leave, $t2)}]
    if {$enter > $leave} {
      return -1
    }
  }
  return $enter
}

# Geometry-based balancing (the single-linkage scan clustering paper,
# Section II.C): draw a line from the smallest cluster to the nearest one
# with room and pass units along every cluster that the line crosses. Units
# pass only between clusters of one tree while such a pass is left. After
# that the smallest cluster goes to the nearest cluster with room for all of
# it, and only there do trees mix.
proc ::escan::balance::geometric {chains target} {
  variable members
  variable size
  variable unit_size

  set guard [expr {4 * $::escan::model::units + 16}]
  set stuck [dict create]
  set stall 0
  set count Inf
  while {[llength [set clusters [live]]] > $chains && [incr guard -1] > 0} {

    # Count the passes that free no cluster, because partial passes can go
    # back and forth between two clusters of one tree
    if {[llength $clusters] < $count} {
      set count [llength $clusters]
      set stall 0
    }

    # Pick the smallest cluster that can still pass units within its trees
    set smallest ""
    if {[incr stall] <= 2 * $count} {
      foreach k $clusters {
        if {![dict exists $stuck $k]
            && ($smallest eq "" || [lindex $size $k] < [lindex $size $smallest])} {
          set smallest $k
        }
      }
    }
    set mixing [expr {$smallest eq ""}]
    if {$mixing} {
      set smallest [lindex $clusters 0]
      foreach k $clusters {
        if {[lindex $size $k] < [lindex $size $smallest]} {
          set smallest $k
        }
      }
    }
    lassign [centre $smallest] sx sy
    set least Inf
    foreach u $members($smallest) {
      set least [expr {min($least, [lindex $unit_size $u])}]
    }

    # Rank the other clusters by distance
    set others {}
    foreach k $clusters {
      if {$k == $smallest || !($mixing || [shares_tree $k $smallest])} {
        continue
      }
      lassign [centre $k] cx cy
      set b [box $k]
      lappend others [list $k [gap $sx $sy $b] [expr {abs($cx - $sx) + abs($cy - $sy)}] $b]
    }
    set others [lsort -real -index 1 [lsort -real -index 2 $others]]
    set free ""
    set whole ""
    foreach entry $others {
      set k [lindex $entry 0]
      set room [expr {$target - [lindex $size $k]}]
      if {$free eq "" && $room >= $least} {
        set free $k
      }
      if {$whole eq "" && $room >= [lindex $size $smallest]} {
        set whole $k
      }
    }
    if {$free eq "" && !$mixing} {
      dict set stuck $smallest 1
      continue
    }

    # Merge into the nearest cluster when none has room, on the same trees
    # where there is one
    if {$free eq ""} {
      set nearest [lindex $others 0 0]
      foreach entry $others {
        if {[shares_tree [lindex $entry 0] $smallest]} {
          set nearest [lindex $entry 0]
          break
        }
      }
      foreach u $members($smallest) {
        move $u $nearest
      }
      set stuck [dict create]
      set stall 0
      continue
    }

    # Mix trees in one cluster only, the nearest that takes every unit
    if {$mixing} {
      if {$whole ne ""} {
        set free $whole
      }
      foreach u [nearest_units $smallest $free [expr {$target - [lindex $size $free]}]] {
        move $u $free
      }
      set stuck [dict create]
      set stall 0
      continue
    }

    # Line up the clusters of the same trees that the line crosses
    lassign [centre $free] fx fy
    set crossed {}
    foreach entry $others {
      lassign $entry k d c b
      if {$k == $free || [lindex $size $k] > $target} {
        continue
      }
      set t [crossing $sx $sy $fx $fy $b]
      if {$t >= 0} {
        lappend crossed [list $k $t]
      }
    }
    set path [list $smallest]
    foreach entry [lsort -real -index 1 $crossed] {
      lappend path [lindex $entry 0]
    }
    lappend path $free

    # Pass units along the line, each cluster giving what it received
    set carry [expr {min([lindex $size $smallest], $target - [lindex $size $free])}]
    for {set i 0} {$i < [llength $path] - 1 && $carry > 0} {incr i} {
      set from [lindex $path $i]
      set to [lindex $path $i+1]
      set chosen [nearest_units $from $to $carry]
      set carry 0
      foreach u $chosen {
        move $u $to
        incr carry [lindex $unit_size $u]
      }
    }
    set stuck [dict create]
  }

  # Merge any clusters left over when the guard ran out
  while {[llength [set clusters [live]]] > $chains} {
    set smallest [lindex $clusters 0]
    foreach k $clusters {
      if {[lindex $size $k] < [lindex $size $smallest]} {
        set smallest $k
      }
    }
    set nearest [lindex [by_distance $smallest $clusters] 0]
    foreach u $members($smallest) {
      move $u $nearest
    }
  }
}

proc ::escan::balance::nearest_units {from to amount} {
  variable members
  variable unit_x
  variable unit_y
  variable unit_size
  variable big
  variable mixing_um
  lassign [box $to] x0 x1 y0 y1
  lassign [centre $to] cx cy
  set ranked {}
  foreach u $members($from) {
    if {[info exists big($u)]} {
      continue
    }
    set x [lindex $unit_x $u]
    set y [lindex $unit_y $u]
    set distance [expr {max($x0 - $x, $x - $x1, 0.0) + max($y0 - $y, $y - $y1, 0.0)
      + 0.001 * (abs($x - $cx) + abs($y - $cy))}]
    if {![holds_trees $u $to]} {
      set distance [expr {$distance + $mixing_um}]
    }
    lappend ranked $u $distance
  }
  set chosen {}
  foreach {u distance} [lsort -stride 2 -real -index 1 $ranked] {
    set n [lindex $unit_size $u]
    if {$n <= $amount} {
      lappend chosen $u
      incr amount -$n
      if {$amount == 0} {
        break
      }
    }
  }
  return $chosen
}

proc ::escan::balance::fill_to {chains} {
  variable members
  variable size
  variable unit_x
  variable unit_y
  variable unit_size

  # Cut the largest cluster in two until there are enough
  while {[llength [set clusters [live]]] < $chains} {
    set largest -1
    foreach k $clusters {
      if {[llength $members($k)] > 1
          && ($largest < 0 || [lindex $size $k] > [lindex $size $largest])} {
        set largest $k
      }
    }
    if {$largest < 0} {
      break
    }
    lassign [box $largest] x0 x1 y0 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
    set ranked {}
    foreach u $members($largest) {
      lappend ranked [list $u [lindex [set unit_$axis] $u]]
    }
    set half [expr {[lindex $size $largest] / 2.0}]
    set spare [expr {[llength $size]}]
    foreach k [array names members] {
      if {[llength $members($k)] == 0} {
        set spare [expr {min($spare, $k)}]
      }
    }
    if {$spare == [llength $size]} {
      set members($spare) {}
      lappend size 0
      lappend ::escan::balance::sum_x 0.0
      lappend ::escan::balance::sum_y 0.0
    }
    set moved 0
    set entries [lsort -real -index 1 $ranked]
    foreach entry [lrange $entries 0 end-1] {
      set u [lindex $entry 0]
      set n [lindex $unit_size $u]
      if {$moved > 0 && abs($moved + $n - $half) >= abs($moved - $half)} {
        break
      }
      move $u $spare
      incr moved $n
    }
  }
}

# Move cost of a unit into cluster K, from the nearest cell of K next to it
proc ::escan::balance::reach {u k} {
  upvar #0 ::escan::model::unit unit
  variable owner
  variable home
  variable unit_x
  variable unit_y
  variable mixing_um
  set best Inf
  set near $::escan::cluster::cross_near
  set px $::escan::cost::px
  set py $::escan::cost::py
  foreach id $unit($u,cells) {
    set x [lindex $px $id]
    set y [lindex $py $id]
    foreach j [lindex $near $id] {
      if {[lindex $home [lindex $owner $j]] == $k} {
        set d [expr {abs([lindex $px $j] - $x) + abs([lindex $py $j] - $y)}]
        if {$d < $best} {
          set best $d
        }
      }
    }
  }
  if {$best == Inf} {
    lassign [centre $k] cx cy
    set best [expr {1000.0 + abs($cx - [lindex $unit_x $u]) + abs($cy - [lindex $unit_y $u])}]
  }
  if {![holds_trees $u $k]} {
    set best [expr {$best + $mixing_um}]
  }
  return $best
}

proc ::escan::balance::adjacency {} {
  variable owner
  variable home
  set result [dict create]
  set near $::escan::cluster::cross_near
  foreach id $::escan::units::active {
    set a [lindex $home [lindex $owner $id]]
    foreach j [lindex $near $id] {
      set b [lindex $home [lindex $owner $j]]
      if {$a != $b} {
        dict set result $a $b 1
        dict set result $b $a 1
      }
    }
  }
  return $result
}

proc ::escan::balance::deviation {k} {
  variable size
  variable low
  variable high
  set n [lindex $size $k]
  return [expr {max($n - [lindex $high $k], [lindex $low $k] - $n, 0)}]
}

proc ::escan::balance::set_targets {chains total} {
  variable unit_size
  variable home
  variable big
  variable low
  variable high
  variable size

  # Find the units longer than a fair share
  array unset big
  set order {}
  set u 0
  foreach n $unit_size {
    lappend order [list $u $n]
    incr u
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set rest $total
  set slots $chains
  foreach entry $order {
    lassign $entry u n
    if {$slots <= 1 || $n <= ($rest + $slots - 1) / $slots} {
      break
    }
    set big($u) 1
    incr rest -$n
    incr slots -1
  }

  # Give each long unit its own cluster
  set taken [dict create]
  foreach u [lsort -integer [array names big]] {
    set k [lindex $home $u]
    if {[dict exists $taken $k]} {
      set spare ""
      foreach other [live] {
        if {![dict exists $taken $other]} {
          set spare $other
          break
        }
      }
      if {$spare ne ""} {
        move $u $spare
        set k $spare
      }
    }
    dict set taken $k [expr {[dict exists $taken $k] ? [dict get $taken $k] : 0} + [lindex $unit_size $u]]
  }

  # Share the remaining cells among the other clusters
  set count [llength $size]
  set plain 0
  foreach k [live] {
    if {![dict exists $taken $k]} {
      incr plain
    }
  }
  set low {}
  set high {}
  set share [expr {$plain > 0 ? $rest / $plain : 0}]
  set extra [expr {$plain > 0 && $rest % $plain ? 1 : 0}]
  for {set k 0} {$k < $count} {incr k} {
    if {[dict exists $taken $k]} {
      lappend low [dict get $taken $k]
      lappend high [dict get $taken $k]
    } elseif {[lindex $size $k] == 0 && $k ni [live]} {
      lappend low 0
      lappend high 0
    } else {
      lappend low $share
      lappend high [expr {$share + $extra}]
    }
  }
}

# Exact repair: moves, swaps and a dynamic programme over unit sizes bring
# every cluster to its floor or ceiling share.
proc ::escan::balance::repair {chains total} {
  variable size
  variable members
  variable unit_size
  variable low
  variable high
  variable forcing
  variable big

  set_targets $chains $total
  set clusters [live]
  set blocked [dict create]
  set guard [expr {8 * [llength $clusters] * [llength $clusters] + 64}]
  set adjacent ""
  while {[incr guard -1] > 0} {
    set worst ""
    set worst_d 0
    foreach k $clusters {
      set d [deviation $k]
      if {$d > $worst_d} {
        set worst $k
        set worst_d $d
      }
    }
    if {$worst eq ""} {
      break
    }
    if {$adjacent eq ""} {
      set adjacent [adjacency]
    }

    # Find the nearest cluster that can take or give cells
    set giving [expr {[lindex $size $worst] > [lindex $high $worst]}]
    set path [route $worst $giving $adjacent $blocked]
    if {![llength $path]} {
      break
    }
    if {$giving} {
      set far [lindex $path end]
      set amount [expr {min([lindex $size $worst] - [lindex $high $worst],
        [lindex $high $far] - [lindex $size $far])}]
    } else {
      set far [lindex $path 0]
      set amount [expr {min([lindex $low $worst] - [lindex $size $worst],
        [lindex $size $far] - [lindex $low $far])}]
    }

    # Shift the cells hop by hop
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
      set from [lindex $path $i]
      set to [lindex $path $i+1]
      if {![shift $from $to $amount]} {
        dict set blocked $from,$to 1
        break
      }
      set adjacent ""
    }
  }

  # Try every pair with a small dynamic programme where the shifts stalled
  foreach k $clusters {
    if {[deviation $k] == 0} {
      continue
    }
    foreach other [by_distance $k $clusters] {
      if {[pair_programme $k $other]} {
        break
      }
    }
  }

  # Trade away the trees that a cluster holds on few cells
  purify

  # Name the units that keep the lengths apart
  set forcing {}
  foreach u [lsort -integer [array names big]] {
    lappend forcing $u
  }
  foreach k $clusters {
    if {[deviation $k] == 0} {
      continue
    }
    set ranked {}
    foreach u $members($k) {
      if {[lindex $unit_size $u] > 1 && ![info exists big($u)]} {
        lappend ranked [list $u [lindex $unit_size $u]]
      }
    }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 3] {
      if {[lindex $entry 0] ni $forcing} {
        lappend forcing [lindex $entry 0]
      }
    }
  }
}

# Take a tree out of a mixed cluster by trading its units, cell for cell,
# for units of the cluster's other trees from a cluster that holds both
# trees already. Lengths stay as they are, and no cluster gains a tree.
proc ::escan::balance::purify {} {
  variable members
  variable unit_roots
  variable unit_size
  variable unit_x
  variable unit_y
  variable root_cells
  variable big

  foreach k [live] {
    set counts {}
    foreach root [roots_of $k] {
      lappend counts [list $root $root_cells($k,$root)]
    }
    foreach entry [lsort -integer -index 1 $counts] {
      set root [lindex $entry 0]
      set keep [lsearch -all -inline -not -exact [roots_of $k] $root]
      if {![llength $keep]} {
        break
      }

      # Collect the units that hold the tree, which must hold nothing else
      set leaving {}
      set amount 0
      set whole 1
      foreach u $members($k) {
        set roots [lindex $unit_roots $u]
        if {[dict exists $roots $root]} {
          lappend leaving $u
          incr amount [lindex $unit_size $u]
          if {[dict size $roots] > 1 || [info exists big($u)]} {
            set whole 0
          }
        }
      }
      if {!$whole} {
        continue
      }

      # Find the nearest partner that gives back exactly as many cells
      lassign [centre $k] kx ky
      foreach j [by_distance $k [live]] {
        if {![info exists root_cells($j,$root)]} {
          continue
        }
        set ranked {}
        foreach u $members($j) {
          set roots [dict keys [lindex $unit_roots $u]]
          if {[llength $roots] != 1 || [lindex $roots 0] ni $keep || [info exists big($u)]} {
            continue
          }
          lappend ranked [list $u [expr {abs([lindex $unit_x $u] - $kx)
            + abs([lindex $unit_y $u] - $ky)}]]
        }
        set taken {}
        set left $amount
        foreach candidate [lsort -real -index 1 $ranked] {
          set u [lindex $candidate 0]
          if {[lindex $unit_size $u] <= $left} {
            lappend taken $u
            incr left -[lindex $unit_size $u]
            if {$left == 0} {
              break
            }
          }
        }
        if {$left == 0} {
          foreach u $leaving {
            move $u $j
          }
          foreach u $taken {
            move $u $k
          }
          break
        }
      }
    }
  }
}

proc ::escan::balance::by_distance {k clusters} {
  lassign [centre $k] x y
  set ranked {}
  foreach other $clusters {
    if {$other != $k} {
      lassign [centre $other] cx cy
      lappend ranked [list $other [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

# Breadth-first route over neighbouring clusters to one that can balance K
proc ::escan::balance::route {k giving adjacent blocked} {
  variable size
  variable low
  variable high
  set previous($k) ""
  set frontier [list $k]
  set room ""
  while {[llength $frontier]} {
    set next {}
    foreach a $frontier {
      if {![dict exists $adjacent $a]} {
        continue
      }
      foreach b [lsort -integer [dict keys [dict get $adjacent $a]]] {
        if {[info exists previous($b)]} {
          continue
        }
        set edge [expr {$giving ? "$a,$b" : "$b,$a"}]
        if {[dict exists $blocked $edge]} {
          continue
        }
        set previous($b) $a
        lappend next $b
        set n [lindex $size $b]
        if {$giving} {
          set short [expr {$n < [lindex $low $b]}]
          set open [expr {$n < [lindex $high $b]}]
        } else {
          set short [expr {$n > [lindex $high $b]}]
          set open [expr {$n > [lindex $low $b]}]
        }
        if {$short} {
          return [trace_route $b previous $giving]
        }
        if {$open && $room eq ""} {
          set room $b
        }
      }
    }
    set frontier $next
  }
  if {$room eq ""} {
    return {}
  }
  return [trace_route $room previous $giving]
}

proc ::escan::balance::trace_route {end previousName giving} {
  upvar 1 $previousName previous
  set path {}
  while {$end ne ""} {
    set path [linsert $path 0 $end]
    set end $previous($end)
  }
  if {!$giving} {
    set path [lreverse $path]
  }
  return $path
}

# Move AMOUNT cells from cluster A to cluster B, by moves, a swap or the
# dynamic programme
proc ::escan::balance::shift {a b amount} {
  variable members
  variable unit_size
  variable size
  variable big

  # Move the cheapest units that add up exactly
  set ranked {}
  foreach u $members($a) {
    if {![info exists big($u)] && [lindex $unit_size $u] <= $amount} {
      lappend ranked [list $u [reach $u $b]]
    }
  }
  set chosen {}
  set left $amount
  foreach entry [lsort -real -index 1 $ranked] {
    set u [lindex $entry 0]
    set n [lindex $unit_size $u]
    if {$n <= $left} {
      lappend chosen $u
      incr left -$n
      if {$left == 0} {
        break
      }
    }
  }
  if {$left == 0} {
    foreach u $chosen {
      move $u $b
    }
    return 1
  }

  # Swap one unit each way
  set outgoing {}
  foreach u $members($a) {
    if {![info exists big($u)] && [lindex $unit_size $u] > $amount} {
      lappend outgoing [list $u [reach $u $b]]
    }
  }
  set incoming {}
  foreach u $members($b) {
    if {![info exists big($u)]} {
      lappend incoming [list $u [reach $u $a]]
    }
  }
  set best ""
  set best_cost Inf
  foreach entry [lrange [lsort -real -index 1 $outgoing] 0 39] {
    lassign $entry u cost_u
    set n [lindex $unit_size $u]
    foreach other [lrange [lsort -real -index 1 $incoming] 0 39] {
      lassign $other v cost_v
      if {$n - [lindex $unit_size $v] == $amount && $cost_u + $cost_v < $best_cost} {
        set best [list $u $v]
        set best_cost [expr {$cost_u + $cost_v}]
      }
    }
  }
  if {$best ne ""} {
    move [lindex $best 0] $b
    move [lindex $best 1] $a
    return 1
  }

  # Solve the pair exactly
  set want [expr {[lindex $size $a] - $amount}]
  return [pair_programme $a $b $want $want]
}

# Choose which units of clusters A and B go to A so that both reach their
# targets, moving as little as possible. A range for A alone can be given
# instead, because a cluster on a relay path passes its surplus on.
proc ::escan::balance::pair_programme {a b {want_low ""} {want_high ""}} {
  variable members
  variable unit_size
  variable size
  variable low
  variable high
  variable home
  variable big

  # Fix the range of A's final size
  set total [expr {[lindex $size $a] + [lindex $size $b]}]
  if {$want_low eq ""} {
    set want_low [expr {max([lindex $low $a], $total - [lindex $high $b])}]
    set want_high [expr {min([lindex $high $a], $total - [lindex $low $b])}]
  }
  if {$want_low > $want_high} {
    return 0
  }

  # Price each unit on either side
  set fixed_a 0
  set singles {}
  set multis {}
  foreach k [list $a $b] {
    foreach u $members($k) {
      if {[info exists big($u)]} {
        if {$k == $a} {
          incr fixed_a [lindex $unit_size $u]
        }
        continue
      }
      set cost_a [expr {$k == $a ? 0.0 : [reach $u $a]}]
      set cost_b [expr {$k == $b ? 0.0 : [reach $u $b]}]
      if {[lindex $unit_size $u] == 1} {
        lappend singles [list $u [expr {$cost_a - $cost_b}] $cost_b]
      } else {
        lappend multis [list $u [lindex $unit_size $u] [expr {$cost_a - $cost_b}] $cost_b]
      }
    }
  }
  set want_low [expr {$want_low - $fixed_a}]
  set want_high [expr {$want_high - $fixed_a}]
  if {$want_high < 0} {
    return 0
  }

  # Run a knapsack over the units longer than one cell
  set best [lrepeat [expr {$want_high + 1}] Inf]
  lset best 0 0.0
  set took {}
  foreach entry $multis {
    lassign $entry u n delta
    set row [lrepeat [expr {$want_high + 1}] 0]
    for {set s $want_high} {$s >= $n} {incr s -1} {
      set with [expr {[lindex $best [expr {$s - $n}]] + $delta}]
      if {$with < [lindex $best $s]} {
        lset best $s $with
        lset row $s 1
      }
    }
    lappend took $row
  }

  # Fill up with the cheapest single cells
  set singles [lsort -real -index 1 $singles]
  set prefix [list 0.0]
  foreach entry $singles {
    lappend prefix [expr {[lindex $prefix end] + [lindex $entry 1]}]
  }
  set count [llength $singles]
  set choice ""
  set choice_cost Inf
  for {set s 0} {$s <= $want_high} {incr s} {
    if {[lindex $best $s] == Inf} {
      continue
    }
    set from [expr {max($want_low - $s, 0)}]
    set to [expr {min($want_high - $s, $count)}]
    for {set m $from} {$m <= $to} {incr m} {
      set cost [expr {[lindex $best $s] + [lindex $prefix $m]}]
      if {$cost < $choice_cost - 1e-9} {
        set choice [list $s $m]
        set choice_cost $cost
      }
    }
  }
  if {$choice eq ""} {
    return 0
  }

  # Rebuild the choice and move the units
  lassign $choice s m
  set to_a {}
  for {set i [expr {[llength $multis] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $multis $i] u n
    if {[lindex $took $i $s]} {
      lappend to_a $u
      incr s -$n
    }
  }
  foreach entry [lrange $singles 0 [expr {$m - 1}]] {
    lappend to_a [lindex $entry 0]
  }
  foreach entry [concat $multis $singles] {
    set u [lindex $entry 0]
    set side [expr {$u in $to_a ? $a : $b}]
    if {[lindex $home $u] != $side} {
      move $u $side
    }
  }
  return 1
}

# Port assignment by minimum total distance, solved exactly (Hungarian method)
proc ::escan::balance::assign_ports {chains} {
  upvar #0 ::escan::model::unit unit ::escan::model::port port
  variable members
  set px $::escan::cost::px
  set py $::escan::cost::py
  set qx $::escan::cost::qx
  set qy $::escan::cost::qy

  set clusters [live]
  while {[llength $clusters] < $chains} {
    set k [llength $::escan::balance::size]
    set members($k) {}
    lappend ::escan::balance::size 0
    lappend ::escan::balance::sum_x 0.0
    lappend ::escan::balance::sum_y 0.0
    lappend clusters $k
  }

  # Price each cluster on each port pair
  set matrix {}
  foreach k $clusters {
    set required ""
    set cells {}
    foreach u $members($k) {
      lappend cells {*}$unit($u,cells)
      if {$unit($u,port) ne ""} {
        set required $unit($u,port)
      }
    }
    set row {}
    for {set c 0} {$c < $chains} {incr c} {
      lassign $port($c,in_xy) ix iy
      lassign $port($c,out_xy) ox oy
      set to_in Inf
      set to_out Inf
      foreach id $cells {
        set to_in [expr {min($to_in, abs([lindex $px $id] - $ix) + abs([lindex $py $id] - $iy))}]
        set to_out [expr {min($to_out, abs([lindex $qx $id] - $ox) + abs([lindex $qy $id] - $oy))}]
      }
      set cost [expr {[llength $cells] ? $to_in + $to_out : 0.0}]
      if {$required ne "" && $required != $c} {
        set cost [expr {$cost + 1.0e9}]
      }
      lappend row $cost
    }
    lappend matrix $row
  }

  # Return the cluster members in port-pair order
  set match [hungarian $matrix]
  set result [lrepeat $chains {}]
  foreach k $clusters c $match {
    lset result $c $members($k)
  }
  return $result
}

proc ::escan::balance::hungarian {matrix} {
  set n [llength $matrix]
  set u [lrepeat [expr {$n + 1}] 0.0]
  set v [lrepeat [expr {$n + 1}] 0.0]
  set p [lrepeat [expr {$n + 1}] 0]
  set way [lrepeat [expr {$n + 1}] 0]
  for {set i 1} {$i <= $n} {incr i} {
    lset p 0 $i
    set j0 0
    set minv [lrepeat [expr {$n + 1}] Inf]
    set used [lrepeat [expr {$n + 1}] 0]
    while 1 {
      lset used $j0 1
      set i0 [lindex $p $j0]
      set delta Inf
      set j1 0
      for {set j 1} {$j <= $n} {incr j} {
        if {[lindex $used $j]} {
          continue
        }
        set cur [expr {[lindex $matrix $i0-1 $j-1] - [lindex $u $i0] - [lindex $v $j]}]
        if {$cur < [lindex $minv $j]} {
          lset minv $j $cur
          lset way $j $j0
        }
        if {[lindex $minv $j] < $delta} {
          set delta [lindex $minv $j]
          set j1 $j
        }
      }
      for {set j 0} {$j <= $n} {incr j} {
        if {[lindex $used $j]} {
          set row [lindex $p $j]
          lset u $row [expr {[lindex $u $row] + $delta}]
          lset v $j [expr {[lindex $v $j] - $delta}]
        } else {
          lset minv $j [expr {[lindex $minv $j] - $delta}]
        }
      }
      set j0 $j1
      if {[lindex $p $j0] == 0} {
        break
      }
    }
    while {$j0 != 0} {
      set j1 [lindex $way $j0]
      lset p $j0 [lindex $p $j1]
      set j0 $j1
    }
  }
  set match [lrepeat $n 0]
  for {set j 1} {$j <= $n} {incr j} {
    lset match [expr {[lindex $p $j] - 1}] [expr {$j - 1}]
  }
  return $match
}
