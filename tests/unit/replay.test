# Change lists and replay

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test replay_gives_same_netlist_and_placement {replaying the change list on the start database gives the stitched netlist and placement} -body {
    ::test::case_open two_gates
    set start [::test::save_db start.odb]
    ::test::stitch [::test::spec two_gates]
    set stitched [::test::db_dump]
    set changes [::test::out_file stitch.changes.tcl]
    set replayed [::test::child replay $start [list apply {{changes} {
        ::test::escan_ok replay $changes
        ::test::db_dump
    }} $changes]]
    ::test::dump_diff $stitched $replayed
} -result {}

test replay_gives_same_result_on_grid {replay matches stitch on the 302-flop case} -body {
    ::test::case_open grid
    set start [::test::save_db start.odb]
    ::test::stitch [::test::spec grid]
    set stitched [::test::db_dump]
    set changes [::test::out_file stitch.changes.tcl]
    set replayed [::test::child replay $start [list apply {{changes} {
        ::test::escan_ok replay $changes
        ::test::db_dump
    }} $changes]]
    llength [::test::dump_diff $stitched $replayed]
} -result 0

test replay_list_format {the change list has its begin and end lines and only the listed primitives} -body {
    ::test::stitch_case two_gates two_gates
    set parsed [::changes::read [::test::out_file stitch.changes.tcl]]
    set kinds [lsort -unique [lmap primitive [dict get $parsed primitives] {lindex $primitive 0}]]
    list [dict get $parsed design] [dict get $parsed dbu] \
        [expr {[llength [dict get $parsed primitives]] == [dict get [::test::report_json] totals edits]}] $kinds
} -match glob -result {two_gates 1000 1 *inst_create*inst_place*net_create*pin_connect*}

test replay_places_new_cells {every new instance is created and placed by the change list} -body {
    ::test::stitch_case two_gates two_gates
    set parsed [::changes::read [::test::out_file stitch.changes.tcl]]
    set created {}
    set placed {}
    foreach primitive [dict get $parsed primitives] {
        switch -- [lindex $primitive 0] {
            inst_create { lappend created [lindex $primitive 1] }
            inst_place { lappend placed [lindex $primitive 1] }
        }
    }
    list [expr {[llength $created] > 0}] [expr {[lsort $created] eq [lsort -unique $placed]}]
} -result {1 1}

test replay_list_is_a_tcl_script {sourcing the change list as a Tcl script gives the primitives that it lists} -body {
    ::test::stitch_case segments segments
    set path [::test::out_file stitch.changes.tcl]
    set interp [interp create -safe]
    $interp eval {
        namespace eval escan::replay {}
        set calls {}
        foreach name {begin end net_create net_delete inst_create inst_delete pin_connect
                      pin_disconnect port_connect port_disconnect inst_place} {
            proc escan::replay::$name {args} "lappend ::calls \[list $name {*}\$args\]"
        }
    }
    $interp eval [::test::read_file $path]
    set sourced [lrange [$interp eval {set calls}] 1 end-1]
    interp delete $interp
    expr {$sourced eq [dict get [::changes::read $path] primitives]}
} -result 1

test replay_refused_on_edited_database {replaying on the database that already holds the edits fails before any edit} -body {
    ::test::stitch_case two_gates two_gates
    set before [::test::db_dump]
    set outcome [::test::escan_run replay [::test::out_file stitch.changes.tcl]]
    list [dict get $outcome code] [lrange [dict get $outcome errorcode] 0 1] \
        [llength [::test::dump_diff $before [::test::db_dump]]]
} -result {1 {ESCAN INPUT} 0}

test replay_of_a_hand_written_list {a hand-written list of every primitive is applied as written} -body {
    ::test::case_open small
    set changes [::test::write_file hand.changes.tcl [join {
        "escan::replay::begin small 1000"
        "# move scan_out\[0\] to f3 and put a tie cell beside f0"
        "escan::replay::pin_disconnect tie_lo_0 L_LO"
        "escan::replay::port_disconnect {scan_out\[0\]}"
        "escan::replay::net_delete {scan_out\[0\]}"
        "escan::replay::port_connect {scan_out\[0\]} f3_q"
        "escan::replay::inst_delete tie_lo_0"
        "escan::replay::inst_create escan_tie_0 sg13g2_tiehi"
        "escan::replay::net_create escan_net_0"
        "escan::replay::pin_connect escan_tie_0 L_HI escan_net_0"
        "escan::replay::inst_place escan_tie_0 14880 26460 R0"
        "escan::replay::end 9"
    } \n]\n]
    ::test::escan_ok replay $changes
    list [::test::port_net scan_out\[0\]] [[::test::block] findInst tie_lo_0] \
        [::test::net_of escan_tie_0 L_HI] [::test::inst_xy escan_tie_0] \
        [[::test::inst escan_tie_0] getPlacementStatus]
} -result {f3_q NULL escan_net_0 {14.88 26.46} PLACED}

::test::finish
