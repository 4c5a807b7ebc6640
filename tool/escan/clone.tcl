# Gate cloning

namespace eval ::escan::clone {}

# Divide each spread gating group into regions, one clock gate each. Only
# the model changes here, and the planner turns the regions into edits.
proc ::escan::clone::divide {spec} {
  upvar #0 ::escan::model::cell cell
  upvar #0 ::escan::model::clone clone

  set ::escan::model::clones {}
  if {![dict exists $spec clone_gates] || [dict get $spec clone_gates] eq ""} {
    return
  }
  lassign [dict get $spec clone_gates] span min_flops
  set block [::escan::block]

  # Collect every gating group, excluded cells included
  set members [dict create]
  for {set id 0} {$id < $::escan::model::cells} {incr id} {
    if {$cell($id,gate) ne ""} {
      dict lappend members $cell($id,gate) $id
    }
  }

  set k 0
  set divided 0
  set added 0
  foreach gate [lsort [dict keys $members]] {
    set ids [dict get $members $gate]
    lassign [Box $ids] x0 y0 x1 y1
    if {$x1 - $x0 <= $span && $y1 - $y0 <= $span} {
      continue
    }
    set entry [dict create gate $gate cells [llength $ids] regions 1 clones {} reason ""]

    # Keep the gate whole where a clone could change other logic
    set reason [Refusal $block $gate $ids]
    if {$reason ne ""} {
      dict set entry reason $reason
      lappend ::escan::model::clones $entry
      continue
    }
    set regions [Bisect $ids $span $min_flops]
    dict set entry regions [llength $regions]
    if {[llength $regions] < 2} {
      lappend ::escan::model::clones $entry
      continue
    }

    # Leave the gate with the region nearest to it
    set location [[$block findInst $gate] getLocation]
    set gx [::escan::read::microns [lindex $location 0]]
    set gy [::escan::read::microns [lindex $location 1]]
    set keeper 0
    set best ""
    set index 0
    foreach region $regions {
      lassign [centroid $region] cx cy
      set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set keeper $index
      }
      incr index
    }
    set own [lindex $regions $keeper]
    set others [lreplace $regions $keeper $keeper]

    # Name the clones and move their cells in the model
    set names {}
    foreach region $others {
      while {[$block findInst escan_cg_$k] ne "NULL"
             || [$block findNet escan_gclk_$k] ne "NULL"} {
        incr k
      }
      set name escan_cg_$k
      set net escan_gclk_$k
      incr k
      lappend names $name
      foreach id $region {
        set cell($id,gate) $name
        set cell($id,clock) $net
        set cell($id,clock_path) [lreplace $cell($id,clock_path) 0 0 $net]
      }
      lappend ::escan::model::gates $name
    }
    set clone($gate,regions) [linsert $others 0 $own]
    set clone($gate,names) $names
    dict set entry clones $names
    lappend ::escan::model::clones $entry
    incr divided
    incr added [llength $names]
  }
  ::escan::log "stitch: [llength $::escan::model::clones] clock gates spread over\
    $span um, $divided divided with $added clones"
}

# Net of the gated clock that a clone drives
proc ::escan::clone::net_of {name} {
  return [regsub {^escan_cg_} $name escan_gclk_]
}

proc ::escan::clone::Box {ids} {
  upvar #0 ::escan::model::cell cell
  lassign $cell([lindex $ids 0],clock_xy) x0 y0
  set x1 $x0
  set y1 $y0
  foreach id $ids {
    lassign $cell($id,clock_xy) x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc ::escan::clone::centroid {ids} {
  upvar #0 ::escan::model::cell cell
  set sx 0.0
  set sy 0.0
  foreach id $ids {
    lassign $cell($id,clock_xy) x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $ids]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Reason to keep a gate whole, or empty
proc ::escan::clone::Refusal {block gate ids} {
  upvar #0 ::escan::model::cell cell
  set inst [$block findInst $gate]
  set master [[$inst getMaster] getName]
  set pins [::escan::read::gate_of $master]
  set out_iterm [$inst findITerm [dict get $pins out]]
  set out_net [$out_iterm getNet]

  # Check the loads of the gated clock
  if {$out_net eq "NULL" || [$out_net getBTermCount] > 0} {
    return "drives other loads"
  }
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $out_iterm} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![info exists ::escan::model::id($name)]} {
      return "drives other loads"
    }
    set id $::escan::model::id($name)
    if {[[$iterm getMTerm] getName] ne $cell($id,clock_pin)} {
      return "drives other loads"
    }
  }
  foreach id $ids {
    if {$cell($id,excluded)} {
      return "excluded scan cell"
    }
  }

  # Check the dont-touch flags
  if {[$inst isDoNotTouch]} {
    return "dont-touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return "dont-touch"
    }
  }
  foreach id $ids {
    if {$cell($id,dont_touch)} {
      return "dont-touch"
    }
  }
  return ""
}

# Halve a region across its longer side until it fits within SPAN or a
# half would hold fewer than MIN_FLOPS cells. Regions come out depth
# first, lower half first.
proc ::escan::clone::Bisect {ids span min_flops} {
  upvar #0 ::escan::model::cell cell
  lassign [Box $ids] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set count [llength $ids]
  set half [expr {$count / 2}]
  if {max($width, $height) <= $span || $half < $min_flops
      || $count - $half < $min_flops} {
    return [list $ids]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach id $ids {
    lappend keyed [list [lindex $cell($id,clock_xy) $axis] $cell($id,name) $id]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set sorted {}
  foreach item $keyed {
    lappend sorted [lindex $item 2]
  }
  return [concat \
    [Bisect [lrange $sorted 0 [expr {$half - 1}]] $span $min_flops] \
    [Bisect [lrange $sorted $half end] $span $min_flops]]
}
