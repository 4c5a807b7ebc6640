# Port assignment and ordering

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test ordering_ports_go_to_the_nearest_cluster {each port pair is given the cluster nearest to it} -body {
    ::test::stitch_case ports ports
    lmap chain [::test::traced [::test::spec ports]] {
        list [dict get $chain in] [lsort [::test::chain_cells $chain]]
    }
} -result {{{scan_in[0]} {right0 right1 right2 right3}} {{scan_in[1]} {left0 left1 left2 left3}}}

test ordering_row_follows_the_row {a row of flops between the scan-in and scan-out ports is chained from left to right} -body {
    ::test::stitch_case row row
    ::test::chain_cells [lindex [::test::traced [::test::spec row]] 0]
} -result {u_row0 u_row1 u_row2 u_row3 u_row4 u_row5 u_row6 u_row7 u_row8 u_row9 u_row10 u_row11}

test ordering_chains_pass_checks {the port and row cases pass every chain check} -body {
    ::test::stitch_case ports ports
    ::test::stitch_problems [::test::spec ports] $::test::before
} -result {}

::test::finish
