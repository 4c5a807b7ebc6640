# Shift testbench on the stitched netlist

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set forced_base {chains 1
max_length 12
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk
}

# Stitch the forced case with one segment and shift through the result
proc shift_row {segment} {
    global forced_base
    ::test::case_open forced
    set spec [::test::spec_text "$forced_base\nsegment row $segment\n"]
    ::test::stitch $spec
    ::test::shift_bench $spec [::test::out_file stitch.scandef]
}

test shift_row_same_tree_same_edge {a chain with a forced rise to rise link on one tree shifts end to end} -body {
    shift_row {a_r0 a_r1}
} -result {0 {SHIFT PASS}}

test shift_row_rise_to_rise_across_trees {a chain with a forced rise to rise link across trees shifts end to end} -body {
    shift_row {b_r0 a_r2}
} -result {0 {SHIFT PASS}}

test shift_row_fall_to_fall_across_trees {a chain with a forced fall to fall link across trees shifts end to end} -body {
    shift_row {a_f0 b_f0}
} -result {0 {SHIFT PASS}}

test shift_row_rise_to_fall_same_tree {a chain with a forced rise to fall link on one tree shifts end to end} -body {
    shift_row {a_r3 a_f1}
} -result {0 {SHIFT PASS}}

test shift_row_rise_to_fall_across_trees {a chain with a forced rise to fall link across trees shifts end to end} -body {
    shift_row {a_r4 b_f1}
} -result {0 {SHIFT PASS}}

test shift_row_fall_to_rise {a chain with a forced fall to rise link shifts end to end} -body {
    shift_row {a_f2 b_r1}
} -result {0 {SHIFT PASS}}

test shift_all_rows_on_one_chain {the chain with every forced row shifts end to end} -body {
    ::test::stitch_case forced forced
    ::test::shift_bench [::test::spec forced] [::test::out_file stitch.scandef]
} -result {0 {SHIFT PASS}}

test shift_two_mixed_gates {two mixed-edge gates on two trees shift end to end} -body {
    ::test::stitch_case two_gates two_gates
    ::test::shift_bench [::test::spec two_gates] [::test::out_file stitch.scandef]
} -result {0 {SHIFT PASS}}

test shift_grid {seven chains over 302 flops shift end to end} -body {
    ::test::stitch_case grid grid
    ::test::shift_bench [::test::spec grid] [::test::out_file stitch.scandef]
} -result {0 {SHIFT PASS}}

test shift_bench_fails_without_rise_to_fall_latch {the testbench fails on a hand-made chain that lacks the rise to fall latch} -body {
    ::test::case_open two_gates
    ::test::hand_stitch scan_en {{scan_in scan_out {b_f0 b_f1 b_r0 b_r1 b_r2 a_r0 a_r1 a_r2 a_f0 a_f1}}}
    set scandef [::test::write_file hand.scandef [::test::scandef_text two_gates {
        {u_mux_b_fall {scan_in} {b_f0 b_f1} {b_r0 SCD}}
        {u_mux_b_rise {b_f1 Q} {b_r0 b_r1 b_r2} {a_r0 SCD}}
        {u_mux_a_rise {b_r2 Q} {a_r0 a_r1 a_r2} {a_f0 SCD}}
        {u_mux_a_fall {a_r2 Q} {a_f0 a_f1} {scan_out}}
    } 10]]
    lindex [::test::shift_bench [::test::spec two_gates] $scandef] 1
} -match glob -result {SHIFT FAIL*}

::test::finish
