# Checks of the database checks

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test check_dump_sees_a_moved_instance {moving one instance by one site changes two dump lines} -body {
    ::test::case_open small
    set before [::test::db_dump]
    set inst [::test::inst f0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    llength [::test::dump_diff $before [::test::db_dump]]
} -result 2

test check_dump_sees_a_new_connection {connecting one scan pin changes the dump} -body {
    ::test::case_open small
    set before [::test::db_dump]
    [::test::iterm f0 SCE] connect [[::test::block] findNet scan_en]
    ::test::dump_diff $before [::test::db_dump]
} -result {{+ pin f0 SCE scan_en}}

test check_accepts_hand_stitched_chains {two chains stitched by hand pass every check} -body {
    ::test::case_open small
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {
        {scan_in[0] scan_out[0] {f0 f1 f2 f3}}
        {scan_in[1] scan_out[1] {f4 f5 f6 f7}}
    }
    ::test::stitch_problems [::test::spec small] $before
} -result {}

test check_flags_swapped_links {chains whose ports cross are reported} -body {
    ::test::case_open small
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {
        {scan_in[0] scan_out[1] {f0 f1 f2 f3}}
        {scan_in[1] scan_out[0] {f4 f5 f6 f7}}
    }
    llength [::test::stitch_problems [::test::spec small] $before]
} -result 2

test check_flags_missing_and_doubled_cells {a chain that skips one cell and one too long are reported} -body {
    ::test::case_open small
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {
        {scan_in[0] scan_out[0] {f0 f1 f2 f3 f4}}
        {scan_in[1] scan_out[1] {f5 f6}}
    }
    lsort [::test::stitch_problems [::test::spec small] $before]
} -result {{chain from scan_in[0] has 5 cells, over 4} {scan cell f7 is on 0 chains}}

test check_flags_a_missing_latch {a tree crossing with no latch is reported} -body {
    ::test::case_open lockup_names
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {{scan_in scan_out {a0 a1 b0 b1}}}
    ::test::stitch_problems [::test::spec lockup_names] $before
} -result {{link a1 -> b0 needs one lockup latch, has 0}}

test check_accepts_a_hand_made_latch {a crossing with a correctly wired latch passes} -body {
    ::test::case_open lockup_names
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {{scan_in scan_out {a0 a1 latch b0 b1}}}
    ::test::stitch_problems [::test::spec lockup_names] $before
} -result {}

test check_flags_a_latch_that_is_not_needed {a latch on a same-tree link is reported} -body {
    ::test::case_open lockup_names
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {{scan_in scan_out {a0 latch a1 b0 b1}}}
    llength [::test::stitch_problems [::test::spec lockup_names] $before]
} -result 2

test check_flags_rise_before_fall {a falling flop after a rising one on a chain is reported} -body {
    ::test::case_open two_gates
    set before [::test::db_dump]
    ::test::hand_stitch scan_en {{scan_in scan_out {a_r0 a_r1 a_r2 latch a_f0 a_f1 latch b_f0 b_f1 b_r0 b_r1 b_r2}}}
    lsort [::test::stitch_problems [::test::spec two_gates] $before]
} -result {{link a_r2 -> a_f0 runs from rise to fall outside a segment}}

test check_clock_keys_of_the_clocks_case {the test's own clock trace gives the stated roots, edges and gates} -body {
    ::test::case_open clocks
    set keys {}
    foreach cell {f_a0 f_a1 f_a2 f_a3 f_a4 f_a5 f_a6 f_b0 f_p0 f_p1 f_d0 f_x0 f_n0 f_n1 f_n2} {
        set key [::test::clock_key $cell]
        lappend keys $cell [dict get $key key] [dict get $key gate]
    }
    set keys
} -result {f_a0 u_mux_a_rise {} f_a1 u_mux_a_fall {} f_a2 u_mux_a_rise {} f_a3 u_mux_a_rise u_cg_a f_a4 u_mux_a_fall u_cg_a f_a5 u_mux_a_fall u_cg_a2 f_a6 u_mux_a_rise u_cg_a3 f_b0 u_mux_b_rise {} f_p0 test_clk_rise {} f_p1 clk_a_fall {} f_d0 u_div_rise {} f_x0 u_and_rise {} f_n0 u_nand_fall {} f_n1 u_aoi_fall {} f_n2 u_nandb_rise {}}

test check_functional_change_is_reported {rewiring a functional pin is reported} -body {
    ::test::case_open small
    set before [::test::db_dump]
    [::test::iterm f1 D] disconnect
    [::test::iterm f1 D] connect [[::test::block] findNet f2_q]
    ::test::functional_problems $before [::test::db_dump] {scan_out[0] scan_out[1]}
} -result {{connection changed: pin f1 D f4_q}}

test check_scandef_matches_a_hand_stitched_chain {the SCANDEF reader and the trace agree on a hand-written SCANDEF} -body {
    ::test::case_open lockup_names
    ::test::hand_stitch scan_en {{scan_in scan_out {a0 a1 latch b0 b1}}}
    set text [::test::scandef_text lockup_names {
        {u_mux_a_rise {scan_in} {a0 a1} {escan_lockup_90 D}}
        {u_mux_b_rise {escan_lockup_90 Q} {b0 b1} {scan_out}}
    } 4]
    ::test::scandef_problems [::scandef::parse $text] [list scan_in] [list scan_out] 4 {}
} -result {}

test check_scandef_flags_a_reversed_piece {a piece listed out of shift order is reported} -body {
    ::test::case_open lockup_names
    ::test::hand_stitch scan_en {{scan_in scan_out {a0 a1 latch b0 b1}}}
    set text [::test::scandef_text lockup_names {
        {u_mux_a_rise {scan_in} {a1 a0} {escan_lockup_90 D}}
        {u_mux_b_rise {escan_lockup_90 Q} {b0 b1} {scan_out}}
    } 4]
    expr {[llength [::test::scandef_problems [::scandef::parse $text] [list scan_in] [list scan_out] 4 {}]] > 0}
} -result 1

test check_input_error_flags_a_success {the input-error check reports a command that succeeds and edits} -body {
    ::test::case_open small
    set problems [::test::input_error option stitch {*}[::test::stitch_options [::test::spec small]]]
    lmap problem $problems {lindex [split $problem " "] 0}
} -result {the database}

::test::finish
