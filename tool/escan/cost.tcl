# Link cost

namespace eval ::escan::cost {
  variable latch_um 20.0

  # Flat tables by id: cells first, then two ids for each port pair
  variable base 0
  variable px {}
  variable py {}
  variable qx {}
  variable qy {}
  variable boxes {}
  variable key_index {}
  variable key_count 0
  variable root_index {}
  variable root_count 0
  variable penalty {}
  variable keys {}
}

proc ::escan::cost::tree_boxes {tree x y} {
  set boxes {}
  foreach segment $tree {
    lassign $segment x1 y1 x2 y2
    if {$x1 > $x2} {
      lassign [list $x2 $x1] x1 x2
    }
    if {$y1 > $y2} {
      lassign [list $y2 $y1] y1 y2
    }
    lappend boxes [expr {double($x1)}] [expr {double($x2)}] \
      [expr {double($y1)}] [expr {double($y2)}]
  }
  if {![llength $boxes]} {
    set boxes [list [expr {double($x)}] [expr {double($x)}] \
      [expr {double($y)}] [expr {double($y)}]]
  }
  return $boxes
}

proc ::escan::cost::box_distance {boxes x y} {
  set best Inf
  foreach {x1 x2 y1 y2} $boxes {
    set d [expr {($x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0))
      + ($y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0))}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

proc ::escan::cost::prepare {} {
  upvar #0 ::escan::model::cell cell ::escan::model::port port
  variable base
  variable px
  variable py
  variable qx
  variable qy
  variable boxes
  variable key_index
  variable key_count
  variable root_index
  variable root_count
  variable penalty
  variable keys
  variable latch_um

  set base $::escan::model::cells
  set px {}
  set py {}
  set qx {}
  set qy {}
  set boxes {}
  set key_index {}
  set root_index {}
  set keys {}
  set roots [dict create]
  set known [dict create]

  # Tabulate cells
  for {set i 0} {$i < $base} {incr i} {
    lassign $cell($i,in_xy) x y
    lappend px [expr {double($x)}]
    lappend py [expr {double($y)}]
    lassign $cell($i,out_xy) x y
    lappend qx [expr {double($x)}]
    lappend qy [expr {double($y)}]
    set tree {}
    if {[info exists cell($i,tree)]} {
      set tree $cell($i,tree)
    }
    lappend boxes [tree_boxes $tree $x $y]
    set pair [list $cell($i,root) $cell($i,edge)]
    if {![dict exists $known $pair]} {
      dict set known $pair [llength $keys]
      lappend keys $pair
    }
    lappend key_index [dict get $known $pair]
    if {![dict exists $roots $cell($i,root)]} {
      dict set roots $cell($i,root) [dict size $roots]
    }
    lappend root_index [dict get $roots $cell($i,root)]
  }
  set root_count [dict size $roots]

  # Tabulate port pairs as pseudo cells without a clock
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    lassign $port($c,in_xy) x y
    lappend px [expr {double($x)}]
    lappend py [expr {double($y)}]
    lappend qx [expr {double($x)}]
    lappend qy [expr {double($y)}]
    lappend boxes [tree_boxes {} $x $y]
    lappend key_index -1
    lappend root_index -1
    lassign $port($c,out_xy) x y
    lappend px [expr {double($x)}]
    lappend py [expr {double($y)}]
    lappend qx [expr {double($x)}]
    lappend qy [expr {double($y)}]
    lappend boxes [tree_boxes {} $x $y]
    lappend key_index -1
    lappend root_index -1
  }

  # Price every pair of clock keys once
  set key_count [llength $keys]
  set penalty {}
  foreach launch $keys {
    foreach capture $keys {
      set element [::escan::lockup::rule {*}$launch {*}$capture]
      lappend penalty [expr {$element eq "none" ? 0.0 : $latch_um}]
    }
  }
}

proc ::escan::cost::in_id {chain} {
  variable base
  return [expr {$base + 2 * $chain}]
}

proc ::escan::cost::out_id {chain} {
  variable base
  return [expr {$base + 2 * $chain + 1}]
}

# Cost of a link between two prepared ids, with -1 meaning an open end
proc ::escan::cost::fast {a b} {
  variable px
  variable py
  variable boxes
  variable key_index
  variable key_count
  variable penalty
  if {$a < 0 || $b < 0} {
    return 0.0
  }
  set x [lindex $px $b]
  set y [lindex $py $b]
  set best Inf
  foreach {x1 x2 y1 y2} [lindex $boxes $a] {
    set d [expr {($x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0))
      + ($y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0))}]
    if {$d < $best} {
      set best $d
    }
  }
  set ka [lindex $key_index $a]
  set kb [lindex $key_index $b]
  if {$ka >= 0 && $kb >= 0} {
    set best [expr {$best + [lindex $penalty [expr {$ka * $key_count + $kb}]]}]
  }
  return $best
}

proc ::escan::cost::manhattan_fast {a b} {
  variable px
  variable py
  variable qx
  variable qy
  if {$a < 0 || $b < 0} {
    return 0.0
  }
  return [expr {abs([lindex $qx $a] - [lindex $px $b])
    + abs([lindex $qy $a] - [lindex $py $b])}]
}

proc ::escan::cost::endpoint {end side} {
  upvar #0 ::escan::model::cell cell ::escan::model::port port
  if {[string is entier -strict $end]} {
    if {$side eq "from"} {
      return [list cell $end $cell($end,out_xy)]
    }
    return [list cell $end $cell($end,in_xy)]
  }
  if {![regexp {^(in|out):(.+)$} $end -> direction name]} {
    error "escan: bad link end '$end'" {} {ESCAN INTERNAL}
  }
  if {($side eq "from") != ($direction eq "in")} {
    error "escan: a link cannot $side '$end'" {} {ESCAN INTERNAL}
  }
  set chain [port_pair $direction $name]
  return [list port $chain $port($chain,${direction}_xy)]
}

proc ::escan::cost::port_pair {direction name} {
  upvar #0 ::escan::model::port port
  if {[string is entier -strict $name]} {
    if {$name < 0 || $name >= $::escan::model::chains} {
      error "escan: no port pair $name" {} {ESCAN INTERNAL}
    }
    return $name
  }
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    if {$port($c,$direction) eq $name} {
      return $c
    }
  }
  error "escan: no scan port '$name'" {} {ESCAN INTERNAL}
}

# Link cost from the model itself, so it stays right after the model changes
proc ::escan::cost::link {a b} {
  upvar #0 ::escan::model::cell cell
  variable latch_um
  lassign [endpoint $a from] kind_a id_a xy_a
  lassign [endpoint $b to] kind_b id_b xy_b
  set tree {}
  if {$kind_a eq "cell" && [info exists cell($id_a,tree)]} {
    set tree $cell($id_a,tree)
  }
  lassign $xy_b x y
  set d [box_distance [tree_boxes $tree {*}$xy_a] $x $y]
  if {$kind_a eq "cell" && $kind_b eq "cell"
      && [::escan::lockup::element_cells $id_a $id_b] ne "none"} {
    set d [expr {$d + $latch_um}]
  }
  return $d
}

proc ::escan::cost::manhattan {a b} {
  lassign [endpoint $a from] kind_a id_a xy_a
  lassign [endpoint $b to] kind_b id_b xy_b
  lassign $xy_a xa ya
  lassign $xy_b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc ::escan::cost::chain_totals {chain} {
  upvar #0 ::escan::model::chain result
  set cost 0.0
  set wire 0.0
  set previous in:$chain
  foreach element $result($chain,elements) {
    if {[lindex $element 0] ne "cell"} {
      continue
    }
    set id [lindex $element 1]
    set cost [expr {$cost + [link $previous $id]}]
    set wire [expr {$wire + [manhattan $previous $id]}]
    set previous $id
  }
  set cost [expr {$cost + [link $previous out:$chain]}]
  set wire [expr {$wire + [manhattan $previous out:$chain]}]
  return [dict create cost $cost manhattan $wire]
}
