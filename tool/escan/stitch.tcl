# Stitch command

namespace eval ::escan::stitch {}

proc ::escan::stitch::run {args} {
  set start [::escan::now]
  set times {}

  # Read and check every input
  set step [::escan::now]
  set options [::escan::parse_options stitch $args]
  set spec [::escan::spec::read [dict get $options -spec]]
  dict set times spec [::escan::seconds_since $step]

  set step [::escan::now]
  ::escan::log "stitch: reading Liberty"
  ::escan::liberty::load [dict get $options -slow_liberty] [dict get $options -fast_liberty]
  dict set times liberty [::escan::seconds_since $step]

  set step [::escan::now]
  ::escan::read::model $spec stitch
  dict set times read [::escan::seconds_since $step]
  ::escan::log "stitch: read $::escan::model::cells scan cells of $::escan::model::design\
    in [format %.2f [dict get $times read]] s"

  set previous {}
  if {[dict exists $options -previous]} {
    set step [::escan::now]
    set previous [previous_chains [dict get $options -previous]]
    dict set times previous [::escan::seconds_since $step]
  }

  set out [dict get $options -out]
  ::escan::make_out_dir $out
  set files [dict create \
    scandef [file join $out stitch.scandef] \
    changes [file join $out stitch.changes.tcl] \
    report [file join $out stitch.rpt] \
    json [file join $out stitch.json]]
  foreach path [dict values $files] {
    file delete -force $path
  }

  # Build the chains
  set step [::escan::now]
  set command [list ::escan::optimise::run -seed [dict get $options -seed]]
  if {[dict exists $options -previous]} {
    lappend command -previous $previous
  }
  ::escan::log "stitch: building $::escan::model::chains chains"
  {*}$command
  for {set c 0} {$c < $::escan::model::chains} {incr c} {
    if {![info exists ::escan::model::chain($c,elements)]} {
      error "escan: the optimiser left chain $c without elements" {} {ESCAN INTERNAL}
    }
  }
  # Keep the optimiser's own laps where it records them, so no step counts twice
  if {[array size ::escan::model::runtime] == 0} {
    dict set times optimise [::escan::seconds_since $step]
  }

  # Plan, check and apply the edits
  set step [::escan::now]
  ::escan::journal::reset
  ::escan::plan::stitch
  dict set times plan [::escan::seconds_since $step]

  set step [::escan::now]
  ::escan::journal::validate
  dict set times validate [::escan::seconds_since $step]

  set step [::escan::now]
  ::escan::journal::forget
  set edits [::escan::journal::apply]
  dict set times apply [::escan::seconds_since $step]
  ::escan::log "stitch: applied $edits edits"

  # Write the results, undoing the edits on a failure
  set step [::escan::now]
  ::escan::write_results stitch $out $files {
    ::escan::scandef::write [dict get $files scandef]
    ::escan::journal::write [dict get $files changes]
    dict set times write [::escan::seconds_since $step]
    dict set times total [::escan::seconds_since $start]
    array set ::escan::model::runtime $times
    ::escan::report::write $out stitch
  }
  ::escan::log "stitch: wrote [join [dict values $files] {, }]"

  dict set files edits $edits
  return $files
}

# Map the chains of an earlier SCANDEF to cell ids. The result is a dict
# from chain index to the chain's surviving cells in shift order. A chain is
# matched by its scan-in port, then by the index in its name, then by its
# place in the file. Every other name is reported and dropped.
proc ::escan::stitch::previous_chains {path} {
  if {[catch {::escan::scandef::read $path} parsed options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "ESCAN"} {
      return -options $options $parsed
    }
    ::escan::fail scandef "-previous SCANDEF '$path' does not parse: $parsed"
  }
  set block [::escan::block]
  set result {}
  set seen {}
  set kept 0
  set dropped 0
  set position 0
  foreach chain [dict get $parsed chains] {
    set index [lsearch -exact $::escan::model::scan_in_ports [dict get $chain scan_in]]
    if {$index < 0 && ![regexp {(\d+)$} [dict get $chain name] -> index]} {
      set index $position
    }
    incr position
    if {[dict exists $result $index]} {
      ::escan::fail scandef "-previous SCANDEF has two chains for chain $index"
    }
    set ids {}
    foreach element [dict get $chain elements] {
      lassign $element kind name
      if {$kind eq "cell" && [info exists ::escan::model::id($name)]} {
        set id $::escan::model::id($name)
        if {[dict exists $seen $id] || $::escan::model::cell($id,excluded)} {
          continue
        }
        dict set seen $id 1
        lappend ids $id
        incr kept
        continue
      }
      if {$kind eq "latch"} {
        set reason "lockup latch of the earlier netlist, derived again"
      } elseif {[$block findInst $name] eq "NULL"} {
        set reason "not in the netlist"
      } else {
        set reason "no longer a scan cell"
      }
      lappend ::escan::model::open [dict create kind dropped_name object $name reason $reason]
      incr dropped
    }
    dict set result $index $ids
  }
  ::escan::log "stitch: earlier SCANDEF keeps $kept cells and drops $dropped names"
  return $result
}
