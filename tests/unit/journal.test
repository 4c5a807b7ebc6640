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

::test::finish
