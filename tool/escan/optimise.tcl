# Chain optimiser

namespace eval ::escan::optimise {
  variable state 1
  variable mark 0
}

# Park-Miller generator, so the same seed gives the same chains everywhere
proc ::escan::optimise::random {} {
  variable state
  set state [expr {($state * 48271) % 2147483647}]
  return $state
}

proc ::escan::optimise::shuffle {items} {
  set keyed {}
  foreach item $items {
    lappend keyed [list [random] $item]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc ::escan::optimise::open_item {kind object reason} {
  lappend ::escan::model::open [dict create kind $kind object $object reason $reason]
}

proc ::escan::optimise::lap {step} {
  variable mark
  set now [clock microseconds]
  set spent [expr {($now - $mark) / 1.0e6}]
  if {[info exists ::escan::model::runtime($step)]} {
    set spent [expr {$spent + $::escan::model::runtime($step)}]
  }
  set ::escan::model::runtime($step) $spent
  set mark $now
}

proc ::escan::optimise::check_model {} {
  upvar #0 ::escan::model::cell cell ::escan::model::port port
  foreach name {cells chains max_length} {
    if {![info exists ::escan::model::$name]
        || ![string is entier -strict [set ::escan::model::$name]]} {
      error "escan: the model has no $name" {} {ESCAN INTERNAL}
    }
  }
  if {$::escan::model::chains < 1} {
    error "escan: the model has no chains" {} {ESCAN INTERNAL}
  }
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    foreach field {in out in_xy out_xy} {
      if {![info exists port($c,$field)]} {
        error "escan: port pair $c has no $field" {} {ESCAN INTERNAL}
      }
    }
  }
  for {set i 0} {$i < $::escan::model::cells} {incr i} {
    foreach field {name in_xy out_xy root edge key} {
      if {![info exists cell($i,$field)]} {
        error "escan: scan cell $i has no $field" {} {ESCAN INTERNAL}
      }
    }
    if {$cell($i,edge) ni {rise fall}} {
      error "escan: scan cell $cell($i,name) has edge '$cell($i,edge)'" {} {ESCAN INTERNAL}
    }
  }
  foreach name {open splits} {
    if {![info exists ::escan::model::$name]} {
      set ::escan::model::$name {}
    }
  }
}

proc ::escan::optimise::run {args} {
  upvar #0 ::escan::model::unit unit ::escan::model::chain chain \
    ::escan::model::port port ::escan::model::cell cell
  variable state
  variable mark

  # Read the options
  set seed 1
  set previous ""
  set using_previous 0
  foreach {option value} $args {
    switch -- $option {
      -seed {
        if {![string is entier -strict $value] || $value < 0} {
          error "escan: -seed must be a non-negative integer" {} {ESCAN INTERNAL}
        }
        set seed $value
      }
      -previous {
        set previous $value
        set using_previous 1
      }
      default {
        error "escan: unknown optimiser option '$option'" {} {ESCAN INTERNAL}
      }
    }
  }
  if {[llength $args] % 2} {
    error "escan: optimiser options come in pairs" {} {ESCAN INTERNAL}
  }
  set state [expr {$seed % 2147483646 + 1}]
  set mark [clock microseconds]
  check_model
  set chains $::escan::model::chains
  set limit $::escan::model::max_length

  # Build the units
  ::escan::cost::prepare
  ::escan::units::build
  set total [llength $::escan::units::active]
  set target $::escan::units::target
  lap units

  if {$using_previous} {
    set orders [::escan::previous::run $previous]
  } else {
    set ::escan::model::stats(moved) 0

    # Cluster, balance and assign ports
    set clusters [::escan::cluster::single_linkage $target]
    lap cluster
    ::escan::balance::setup $clusters
    ::escan::balance::geometric $chains $target
    ::escan::balance::fill_to $chains
    lap balance
    ::escan::balance::repair $chains $total
    lap repair
    set assignment [::escan::balance::assign_ports $chains]
    lap ports

    set orders [::escan::order::run $assignment]
  }

  # Write the chains with their latches
  array unset chain
  for {set c 0} {$c < $chains} {incr c} {
    set chain($c,in) $port($c,in)
    set chain($c,out) $port($c,out)
    set chain($c,elements) [::escan::lockup::insert $c [lindex $orders $c]]
    foreach id [lindex $orders $c] {
      set on_chain($id) $c
    }
  }
  for {set u 0} {$u < $::escan::model::units} {incr u} {
    set unit($u,chain) $on_chain([lindex $unit($u,cells) 0])
  }
  lap lockup

  report_lengths $orders $total $target
}

proc ::escan::optimise::report_lengths {orders total target} {
  upvar #0 ::escan::model::unit unit ::escan::model::cell cell
  set chains $::escan::model::chains
  set limit $::escan::model::max_length

  # Give every chain over its limit a reason
  foreach entry $::escan::units::long_runs {
    lassign $entry u name n
    lappend long($unit($u,chain)) "segment $name has $n flops"
  }
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set n [llength [lindex $orders $c]]
    lappend lengths $n
    if {$n <= $limit} {
      continue
    }
    if {[info exists long($c)]} {
      set reason [join $long($c) "; "]
    } elseif {$target > $limit} {
      set reason "$total scan cells do not fit on $chains chains of $limit"
    } else {
      set reason "units that cannot be split hold $n flops"
    }
    open_item over_limit chain$c $reason
  }

  # Name the units that keep the lengths more than one apart
  set sorted [lsort -integer $lengths]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  if {$high - $low > 1} {
    set names {}
    foreach u $::escan::balance::forcing {
      lappend names "$unit($u,name) ($unit($u,size))"
    }
    if {[llength $names]} {
      open_item balance [join $names ", "] \
        "chain lengths range from $low to $high because these units cannot be split further"
    } else {
      open_item balance chains \
        "chain lengths range from $low to $high and no exact split was found"
    }
  }
}
