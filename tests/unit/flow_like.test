# A block as the flow leaves it

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test flow_like_ties_found {the test's tie rule tells scan-out ties from reset ties} -body {
    ::test::case_open flow_like
    set ties [::test::scan_ties [::test::db_dump] {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
    list [llength $ties] [lsearch -inline -all $ties neg_q*]
} -result {8 {}}

test flow_like_chains_pass_checks {the flow-like block stitches into chains that pass every check, its 16-flop group split and reported} -body {
    ::test::stitch_case flow_like flow_like
    list [llength [dict get [::test::report_json] splits]] \
        [::test::stitch_problems [::test::spec flow_like] $::test::before -split_units u_rf_gate]
} -result {1 {}}

test flow_like_balance {the flow-like block's chains are within one flop of each other} -body {
    ::test::stitch_case flow_like flow_like
    set lengths [lsort -integer [::test::chain_lengths [::test::spec flow_like]]]
    expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}
} -result 1

test flow_like_scan_out_ports_driven {each scan-out port is driven by its chain after the buffered tie} -body {
    ::test::stitch_case flow_like flow_like
    set drivers {}
    foreach index {0 1 2 3} {
        lappend drivers [lindex [::test::net_drivers [::test::port_net "scan_out\[$index\]"]] 0 1]
    }
    set drivers
} -result {Q Q Q Q}

test flow_like_keys_through_buffered_test_ports {clock keys stop at the muxes behind the buffered test ports} -body {
    ::test::stitch_case flow_like flow_like
    lsort -unique [lmap cell [::test::scan_cells] {::test::model_cell $cell key}]
} -result {u_clk_mux_a_fall u_clk_mux_a_rise u_clk_mux_b_rise}

test flow_like_replay {the change list replays to the same netlist and placement} -body {
    ::test::case_open flow_like
    set start [::test::save_db start.odb]
    ::test::stitch [::test::spec flow_like]
    set stitched [::test::db_dump]
    set changes [::test::out_file stitch.changes.tcl]
    set replayed [::test::child replay $start [list apply {{changes} {
        ::test::escan_ok replay $changes
        ::test::db_dump
    }} $changes]]
    ::test::dump_diff $stitched $replayed
} -result {}

test flow_like_shift {the flow-like block shifts end to end} -body {
    ::test::stitch_case flow_like flow_like
    ::test::shift_bench [::test::spec flow_like] [::test::out_file stitch.scandef]
} -result {0 {SHIFT PASS}}

::test::finish
