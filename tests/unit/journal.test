# Journal undo

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Count the edit calls of a stitch in a child session, then force a failure
# at the given share of them in this one
proc forced_failure {share} {
    ::test::case_open two_gates
    set start [::test::save_db start.odb]
    set calls [::test::child probe $start {
        ::test::trace_edits 0
        ::test::stitch [::test::spec two_gates]
        set ::test::edit_calls
    }]
    if {$calls == 0} {
        error "stitch made no edit call that a failure can be forced on"
    }
    set at [expr {max(1, int(ceil($calls * $share)))}]
    puts "forcing a failure at edit call $at of $calls"
    set before [::test::db_dump]
    ::test::trace_edits $at
    set outcome [::test::escan_run {*}[list stitch {*}[::test::stitch_options [::test::spec two_gates]]]]
    set ::test::fail_at 0
    set problems {}
    if {[dict get $outcome code] != 1} {
        lappend problems "stitch did not fail"
    }
    if {$::test::edit_calls < $at} {
        lappend problems "the forced failure was not reached"
    }
    set difference [::test::dump_diff $before [::test::db_dump]]
    if {[llength $difference]} {
        lappend problems "[llength $difference] lines differ after the undo: [lrange $difference 0 5]"
    }
    return $problems
}

test journal_undo_after_failure_at_last_edit {a failure at the last edit call leaves the database as it was} -body {
    forced_failure 1.0
} -result {}

test journal_undo_after_failure_halfway {a failure halfway through the edits leaves the database as it was} -body {
    forced_failure 0.5
} -result {}

test journal_undo_after_failure_at_first_edit {a failure at the first edit call leaves the database as it was} -body {
    forced_failure 0.0
} -result {}

# Plan by hand a move of the scan-out port off the net that bears its
# name, deleting that net and its tie cell when asked
proc port_move {delete_named} {
    ::test::case_open two_gates
    ::test::load_escan
    ::escan::journal::reset
    ::escan::journal::add net_create escan_net_900
    ::escan::journal::add port_disconnect scan_out
    ::escan::journal::add port_connect scan_out escan_net_900
    if {$delete_named} {
        ::escan::journal::add pin_disconnect tie_lo_0 L_LO
        ::escan::journal::add inst_delete tie_lo_0
        ::escan::journal::add net_delete scan_out
    }
    puts "planned [::escan::journal::count] edits by hand"
}

test journal_refuses_port_off_its_named_net {a plan that leaves a port off the live net of its name is an internal error and applies nothing} -body {
    port_move 0
    set before [::test::db_dump]
    set ::escan::reorder::batches {}
    set code [catch {::escan::reorder::Apply} message details]
    set problems {}
    if {$code != 1} {
        lappend problems "the plan was applied"
    } elseif {[dict get $details -errorcode] ne {ESCAN INTERNAL}
              || ![string match "*port scan_out on net escan_net_900*" $message]} {
        lappend problems "wrong error: $message ([dict get $details -errorcode])"
    }
    set difference [::test::dump_diff $before [::test::db_dump]]
    if {[llength $difference]} {
        lappend problems "[llength $difference] lines of the database changed"
    }
    set problems
} -result {}

test journal_refuses_port_off_its_named_net_in_replay {replay refuses the same list as a changes error} -body {
    port_move 0
    set code [catch {::escan::journal::validate -class changes -liberty 0} message details]
    list $code [dict get [dict merge {-errorcode none} $details] -errorcode]
} -result {1 {ESCAN INPUT changes}}

test journal_passes_port_whose_named_net_goes {a port may leave the net of its name when the same plan deletes that net} -body {
    port_move 1
    ::escan::journal::validate
} -result 6

::test::finish
