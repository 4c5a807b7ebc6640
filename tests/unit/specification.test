# Chain specification and session

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test spec_port_lists_pair_by_index {ports given as lists pair by their place in the lists} -body {
    ::test::case_open small
    set before [::test::db_dump]
    set spec [::test::spec_text [join {
        "chains 2"
        "max_length 4"
        "scan_ports {{scan_in[1]} {scan_in[0]}} {{scan_out[1]} {scan_out[0]}}"
        "scan_enable scan_en"
    } \n]\n]
    ::test::stitch $spec
    set ends [lmap chain [::test::traced $spec] {list [dict get $chain in] [dict get $chain out]}]
    list $ends [::test::stitch_problems $spec $before]
} -result {{{{scan_in[1]} {scan_out[1]}} {{scan_in[0]} {scan_out[0]}}} {}}

test spec_exclusion_keeps_cells_off {an excluded cell stays off every chain with its reason} -body {
    ::test::case_open small
    set before [::test::db_dump]
    set spec [::test::spec_text "[::test::read_file [::test::spec small]]exclude f3 spare\nexclude f7\n"]
    ::test::stitch $spec
    set reasons {}
    foreach item [dict get [::test::report_json] excluded] {
        lappend reasons [dict get $item instance] [dict get $item reason]
    }
    list [lsort -integer [::test::chain_lengths $spec]] [lrange $reasons 0 1] \
        [::test::stitch_problems $spec $before]
} -result {{3 3} {f3 spare} {}}

test spec_session_with_corners {stitch works in a session that has defined corners and read both Liberty files} -body {
    ::test::case_open two_gates
    set before [::test::db_dump]
    define_corners slow fast
    read_liberty -corner slow [lindex [::test::slow_libs] 0]
    read_liberty -corner fast [lindex [::test::fast_libs] 0]
    ::test::stitch [::test::spec two_gates]
    ::test::stitch_problems [::test::spec two_gates] $before
} -result {}

test spec_session_with_liberty {stitch works in a session that has read the slow Liberty already} -body {
    ::test::case_open two_gates
    set before [::test::db_dump]
    read_liberty [lindex [::test::slow_libs] 0]
    ::test::stitch [::test::spec two_gates]
    ::test::stitch_problems [::test::spec two_gates] $before
} -result {}

test spec_macro_liberty_in_lists {Liberty lists that also hold a macro's files are accepted} -body {
    ::test::case_open small
    set before [::test::db_dump]
    set lib [file join [::test::platform] lib]
    ::test::escan_ok stitch -spec [::test::spec small] \
        -slow_liberty [list {*}[::test::slow_libs] [file join $lib RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]] \
        -fast_liberty [list {*}[::test::fast_libs] [file join $lib RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]] \
        -out [file join $::test::work out]
    ::test::stitch_problems [::test::spec small] $before
} -result {}

::test::finish
