# Test helper checks

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set three_pieces {
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
SCANCHAINS 3 ;
- chain0_0
  + PARTITION u_mux_a_fall MAXBITS 4
  + START PIN scan_in[0]
  + FLOATING a ( IN SCD ) ( OUT Q )
  + STOP b SCD ;
- chain0_1
  + PARTITION u_mux_a_fall MAXBITS 4
  + START a Q
  + ORDERED b ( IN SCD ) ( OUT Q ) c ( IN SCD ) ( OUT Q )
  + STOP escan_lockup_1 D ;
- chain0_2
  + PARTITION u_mux_b_rise MAXBITS 4
  + START escan_lockup_1 Q
  + FLOATING d ( IN SCD ) ( OUT Q )
  + STOP PIN scan_out[0] ;
END SCANCHAINS
END DESIGN
}

test scandef_reader_joins_three_pieces {a chain of three pieces joins into one chain} -body {
    lassign [::scandef::join_pieces [::scandef::parse $three_pieces]] chains problems
    list $problems [llength $chains] [dict get [lindex $chains 0] in] \
        [dict get [lindex $chains 0] out] [dict get [lindex $chains 0] elements]
} -result {{} 1 {scan_in[0]} {scan_out[0]} {{cell a} {cell b} {cell c} {latch escan_lockup_1} {cell d}}}

test scandef_reader_flags_broken_join {a START that names the wrong cell is reported} -body {
    set text [string map {"START a Q" "START c Q"} $three_pieces]
    lassign [::scandef::join_pieces [::scandef::parse $text]] chains problems
    llength $problems
} -result 1

test scandef_reader_flags_start_inside_chain {a first piece that starts at a cell is reported} -body {
    set text [string map {"START PIN scan_in\[0\]" "START x Q"} $three_pieces]
    lassign [::scandef::join_pieces [::scandef::parse $text]] chains problems
    string match "*not at a port*" $problems
} -result 1

test scandef_reader_rejects_other_sections {a COMPONENTS section is a parse error} -body {
    set text [string map {"SCANCHAINS 3 ;" "COMPONENTS 0 ;\nEND COMPONENTS\nSCANCHAINS 3 ;"} $three_pieces]
    list [catch {::scandef::parse $text} message] [string match "scandef:*" $message]
} -result {1 1}

test scandef_reader_rejects_wrong_count {a chain count that disagrees with the pieces is an error} -body {
    set text [string map {"SCANCHAINS 3 ;" "SCANCHAINS 4 ;"} $three_pieces]
    catch {::scandef::parse $text}
} -result 1

set change_list {escan::replay::begin top 1000
# stitch
escan::replay::net_create escan_net_0
escan::replay::inst_create escan_lockup_0 sg13g2_dllrq_1
escan::replay::pin_connect escan_lockup_0 Q escan_net_0
escan::replay::inst_place escan_lockup_0 1000 2000 R0
escan::replay::end 4
}

test changes_reader_reads_a_list {a well formed list gives its primitives} -body {
    set parsed [::changes::parse $change_list]
    list [dict get $parsed design] [dict get $parsed dbu] [llength [dict get $parsed primitives]]
} -result {top 1000 4}

test changes_reader_rejects_wrong_count {an end line with the wrong count is an error} -body {
    catch {::changes::parse [string map {"end 4" "end 5"} $change_list]}
} -result 1

test changes_reader_rejects_unknown_primitive {an unknown primitive is an error} -body {
    catch {::changes::parse [string map {net_create net_make} $change_list]}
} -result 1

test changes_reader_rejects_wrong_arity {a primitive with a missing argument is an error} -body {
    catch {::changes::parse [string map {" 1000 2000 R0" " 1000 2000"} $change_list]}
} -result 1

test changes_reader_rejects_missing_begin {a list whose first line is a comment is an error} -body {
    catch {::changes::parse "# header\n$change_list"}
} -result 1

test cost_tree_puts_route_point_at_zero {a pin on the existing route costs nothing} -body {
    set tree [::cost::tree {{0 0} {100 0}}]
    list [::cost::distance {50 0} $tree] [::cost::distance {10 30} $tree] \
        [::cost::manhattan {0 0} {50 0}] [::cost::manhattan {0 0} {10 30}]
} -result {0.0 30.0 50 40}

test cost_tree_draws_horizontal_first {each edge runs horizontally from the tree, then vertically} -body {
    set tree [::cost::tree {{0 0} {10 10}}]
    list [::cost::distance {10 0} $tree] [::cost::distance {0 10} $tree]
} -result {0.0 10.0}

test cost_tree_of_one_pin_is_a_point {a net with one pin has a tree of one point} -body {
    ::cost::distance {3 4} [::cost::tree {{1 1}}]
} -result 5.0

test cost_tree_rejects_no_pin {a tree of no pin is an error} -body {
    catch {::cost::tree {}}
} -result 1

test dump_diff_sees_one_change {one changed line shows as one removal and one addition} -body {
    ::test::dump_diff {{inst a 1 2} {inst b 3 4}} {{inst a 1 2} {inst b 3 5}}
} -result {{- inst b 3 4} {+ inst b 3 5}}

test name_match_takes_brackets_literally {brackets in a pattern match brackets, not a class} -body {
    list [::test::name_matches {u.q_reg[*]} {u.q_reg\[3\]}] [::test::name_matches {u.q_reg[*]} {u.q_reg3}] \
        [::test::match_cells {q[*]} {{q\[10\]} {q\[2\]} {q\[1\]}}]
} -result {1 0 {{q\[1\]} {q\[2\]} {q\[10\]}}}

test name_order_puts_unindexed_names_last {matches without a bracketed index follow the indexed ones in name order} -body {
    ::test::match_cells {u_*} {u_b {u_q\[2\]} u_a {u_q\[0\]}}
} -result {{u_q\[0\]} {u_q\[2\]} u_a u_b}

::test::finish
