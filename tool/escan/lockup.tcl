# Lockup latch rules

namespace eval ::escan::lockup {}

proc ::escan::lockup::split_key {key} {
  set cut [string last _ $key]
  if {$cut < 0} {
    error "escan: clock key '$key' has no edge" {} {ESCAN INTERNAL}
  }
  set root [string range $key 0 [expr {$cut - 1}]]
  set edge [string range $key [expr {$cut + 1}] end]
  if {$edge ni {rise fall}} {
    error "escan: clock key '$key' has edge '$edge'" {} {ESCAN INTERNAL}
  }
  return [list $root $edge]
}

proc ::escan::lockup::rule {root_a edge_a root_b edge_b} {
  if {$edge_a eq "fall" && $edge_b eq "rise"} {
    return none
  }
  if {$root_a eq $root_b} {
    if {$edge_a eq $edge_b} {
      return none
    }
    return latch
  }
  if {$edge_a eq $edge_b} {
    return latch
  }

  # A rising launch into a falling capture on another tree is a same-edge
  # race through the latch, so it is never chosen.
  return forbidden
}

proc ::escan::lockup::element {key_a key_b} {
  if {$key_a eq "" || $key_b eq ""} {
    return none
  }
  lassign [split_key $key_a] root_a edge_a
  lassign [split_key $key_b] root_b edge_b
  return [rule $root_a $edge_a $root_b $edge_b]
}

proc ::escan::lockup::element_cells {a b} {
  upvar #0 ::escan::model::cell cell
  if {![string is entier -strict $a] || ![string is entier -strict $b]} {
    return none
  }
  return [rule $cell($a,root) $cell($a,edge) $cell($b,root) $cell($b,edge)]
}

proc ::escan::lockup::cell_name {id} {
  upvar #0 ::escan::model::cell cell
  if {[info exists cell($id,name)]} {
    return $cell($id,name)
  }
  return "cell $id"
}

proc ::escan::lockup::insert {chain order} {
  upvar #0 ::escan::model::cell cell

  # Walk the shift order and place latches where the rules ask
  set elements {}
  set previous ""
  foreach id $order {
    if {$previous ne ""} {
      set element [element_cells $previous $id]
      set pinned [::escan::units::is_pinned $previous $id]
      if {$element ne "none"} {
        set from [cell_name $previous]
        set to [cell_name $id]

        # A pinned link belongs to a dont-touch cell whose scan-data pin
        # cannot be moved, so it stays without a latch and is reported.
        if {$pinned} {
          ::escan::optimise::open_item forced_link "$from -> $to" \
            "dont-touch link from $cell($previous,key) to $cell($id,key) keeps its connection and gets no lockup latch"
        } else {
          lappend elements latch
          if {$element eq "forbidden"} {
            ::escan::optimise::open_item forced_link "$from -> $to" \
              "a fixed order links $cell($previous,key) to $cell($id,key) across trees; its latch needs hold fixed against the skew between the trees"
          } elseif {[::escan::units::same_run $previous $id]} {
            ::escan::optimise::open_item forced_link "$from -> $to" \
              "segment [::escan::units::run_name $previous] links $cell($previous,key) to $cell($id,key) through a lockup latch"
          }
        }
      }
    }
    lappend elements [list cell $id]
    set previous $id
  }
  return $elements
}
