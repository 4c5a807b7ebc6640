# Unit clustering

namespace eval ::escan::cluster {
  variable clusters {}
  variable cross_near {}
  variable bucket
  variable grid
}

# Nearest cells by scan-data pin, from a bucket grid so the search stays local.
# GROUP, when given, is a list by id; cells of the querying cell's group are
# skipped. RINGS caps the search radius in buckets (0 is no cap).
proc ::escan::cluster::knn {ids k {group {}} {rings 0}} {
  set xs $::escan::cost::px
  set ys $::escan::cost::py
  set n [llength $ids]
  if {$n == 0} {
    return {}
  }

  # Lay the cells into buckets of about two cells each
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
  if {$rings > 0 && $rings < $reach} {
    set reach $rings
  }
  foreach id $ids {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    set ix [expr {int(($x - $x0) / $size)}]
    set iy [expr {int(($y - $y0) / $size)}]
    lappend bucket($ix,$iy) $id $x $y
  }
  set filtered [llength $group]
  set wanted $k

  set result {}
  foreach id $ids {
    set x [lindex $xs $id]
    set y [lindex $ys $id]
    set ix [expr {int(($x - $x0) / $size)}]
    set iy [expr {int(($y - $y0) / $size)}]
    set own [expr {$filtered ? [lindex $group $id] : -1}]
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
            if {$j == $id || ($filtered && [lindex $group $j] == $own)} {
              continue
            }
            lappend found [expr {abs($xj - $x) + abs($yj - $y)}] $j
          }
        }
      }

      # Stop once the k-th best is nearer than any unseen bucket
      if {[llength $found] >= $wanted} {
        set found [lrange [lsort -stride 2 -real -index 0 $found] 0 [expr {2 * $wanted - 1}]]
        if {[lindex $found end-1] <= $r * $size} {
          break
        }
      }
    }
    set near {}
    foreach {d j} [lsort -stride 2 -real -index 0 $found] {
      lappend near $j
    }
    lappend result [lrange $near 0 [expr {$k - 1}]]
  }
  return $result
}

# Nearest search with removal, for greedy path building
proc ::escan::cluster::grid_make {ids} {
  variable grid
  variable bucket
  array unset bucket
  array unset grid
  set xs $::escan::cost::px
  set ys $::escan::cost::py
  set n [llength $ids]
  set grid(count) $n
  set grid(built) $n
  if {$n == 0} {
    return
  }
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
  set grid(x0) $x0
  set grid(y0) $y0
  set grid(size) $size
  set grid(columns) [expr {int(($x1 - $x0) / $size) + 1}]
  set grid(rows) [expr {int(($y1 - $y0) / $size) + 1}]
  foreach id $ids {
    set ix [expr {int(([lindex $xs $id] - $x0) / $size)}]
    set iy [expr {int(([lindex $ys $id] - $y0) / $size)}]
    lappend bucket($ix,$iy) $id
    set grid($id) $ix,$iy
  }
}

proc ::escan::cluster::grid_remove {id} {
  variable grid
  variable bucket
  set key $grid($id)
  set members $bucket($key)
  set at [lsearch -exact -integer $members $id]
  set bucket($key) [lreplace $members $at $at]
  unset grid($id)
  incr grid(count) -1

  # Rebuild coarser once half the cells are gone, so searches stay short
  if {$grid(count) > 0 && $grid(count) * 2 < $grid(built) && $grid(built) > 16} {
    set rest {}
    foreach key [array names bucket] {
      lappend rest {*}$bucket($key)
    }
    grid_make [lsort -integer $rest]
  }
}

proc ::escan::cluster::grid_nearest {x y} {
  variable grid
  variable bucket
  if {$grid(count) == 0} {
    return -1
  }
  set xs $::escan::cost::px
  set ys $::escan::cost::py
  set size $grid(size)
  set columns $grid(columns)
  set rows $grid(rows)
  set ix [expr {min(max(int(($x - $grid(x0)) / $size), 0), $columns - 1)}]
  set iy [expr {min(max(int(($y - $grid(y0)) / $size), 0), $rows - 1)}]

  # The query point may lie outside the grid, so allow for its offset
  set offset [expr {max($grid(x0) - $x, $x - ($grid(x0) + $columns * $size), 0.0)
    + max($grid(y0) - $y, $y - ($grid(y0) + $rows * $size), 0.0)}]
  set reach [expr {max($columns, $rows)}]
  set best -1
  set best_d Inf
  for {set r 0} {$r <= $reach} {incr r} {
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
        foreach j $bucket($key) {
          set d [expr {abs([lindex $xs $j] - $x) + abs([lindex $ys $j] - $y)}]
          if {$d < $best_d || ($d == $best_d && $j < $best)} {
            set best_d $d
            set best $j
          }
        }
      }
    }
    if {$best >= 0 && $best_d <= $r * $size + $offset} {
      break
    }
  }
  return $best
}

# Nearest cells of other units, kept for balancing
proc ::escan::cluster::cross_lists {} {
  upvar #0 ::escan::model::unit unit
  variable cross_near
  set owner [lrepeat $::escan::model::cells -1]
  for {set u 0} {$u < $::escan::model::units} {incr u} {
    foreach id $unit($u,cells) {
      lset owner $id $u
    }
  }
  set active $::escan::units::active
  set cross_near [lrepeat $::escan::model::cells {}]
  foreach id $active neighbours [knn $active 6 $owner 8] {
    lset cross_near $id $neighbours
  }
  return $owner
}

# Constrained single linkage (the single-linkage scan clustering paper,
# Section II.B): merge the nearest units while a cluster stays within TARGET.
# Only units of one tree are merged here, so that a cluster mixes trees only
# where balancing has to.
proc ::escan::cluster::single_linkage {target} {
  upvar #0 ::escan::model::unit unit
  set units $::escan::model::units
  set key_index $::escan::cost::key_index
  set root_index $::escan::cost::root_index
  set px $::escan::cost::px
  set py $::escan::cost::py
  set qx $::escan::cost::qx
  set qy $::escan::cost::qy

  # Link each cell to the nearest cells of other units on its tree
  set owner [cross_lists]
  set size {}
  set parent {}
  for {set u 0} {$u < $units} {incr u} {
    lappend size $unit($u,size)
    lappend parent $u
  }
  set by_root [dict create]
  foreach id $::escan::units::active {
    dict lappend by_root [lindex $root_index $id] $id
  }
  set edges {}
  foreach root [lsort -integer [dict keys $by_root]] {
    set ids [dict get $by_root $root]
    foreach id $ids neighbours [knn $ids 6 $owner 8] {
      set ui [lindex $owner $id]
      foreach j $neighbours {
        set d1 [expr {abs([lindex $qx $id] - [lindex $px $j]) + abs([lindex $qy $id] - [lindex $py $j])}]
        set d2 [expr {abs([lindex $qx $j] - [lindex $px $id]) + abs([lindex $qy $j] - [lindex $py $id])}]
        set cross [expr {[lindex $key_index $id] != [lindex $key_index $j]}]
        lappend edges [list $cross [expr {min($d1, $d2)}] [::escan::optimise::random] \
          $ui [lindex $owner $j]]
      }
    }
  }

  # Merge within clock keys first, then across edges of one tree, nearest first
  set edges [lsort -integer -index 2 $edges]
  set edges [lsort -real -index 1 $edges]
  set edges [lsort -integer -index 0 $edges]
  foreach edge $edges {
    lassign $edge cross d tie a b
    set a [root_of parent $a]
    set b [root_of parent $b]
    if {$a == $b} {
      continue
    }
    set joined [expr {[lindex $size $a] + [lindex $size $b]}]
    if {$joined > $target} {
      continue
    }
    if {$b < $a} {
      lassign [list $b $a] a b
    }
    lset parent $b $a
    lset size $a $joined
  }

  # List the clusters by their lowest unit
  set roots {}
  for {set u 0} {$u < $units} {incr u} {
    set root [root_of parent $u]
    if {![info exists member($root)]} {
      lappend roots $root
    }
    lappend member($root) $u
  }
  set clusters {}
  foreach root $roots {
    lappend clusters $member($root)
  }
  return $clusters
}

proc ::escan::cluster::root_of {parentName id} {
  upvar 1 $parentName parent
  set root $id
  while {[set up [lindex $parent $root]] != $root} {
    set root $up
  }
  while {$id != $root} {
    set up [lindex $parent $id]
    lset parent $id $root
    set id $up
  }
  return $root
}
