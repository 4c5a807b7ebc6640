# Clock keys and gating groups

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set expected {
    f_a0 u_mux_a rise {}
    f_a1 u_mux_a fall {}
    f_a2 u_mux_a rise {}
    f_a3 u_mux_a rise u_cg_a
    f_a4 u_mux_a fall u_cg_a
    f_a5 u_mux_a fall u_cg_a2
    f_a6 u_mux_a rise u_cg_a3
    f_b0 u_mux_b rise {}
    f_p0 test_clk rise {}
    f_p1 clk_a fall {}
    f_d0 u_div rise {}
    f_x0 u_and rise {}
    f_n0 u_nand fall {}
    f_n1 u_aoi fall {}
    f_n2 u_nandb rise {}
}

test clock_keys_roots_and_edges {roots and edges are traced through buffers, inverters and gates} -body {
    ::test::stitch_case clocks clocks
    set problems {}
    foreach {cell root edge gate} $expected {
        set got [list [::test::model_cell $cell root] [::test::model_cell $cell edge] \
                     [::test::model_cell $cell key]]
        if {$got ne [list $root $edge ${root}_$edge]} {
            lappend problems "$cell has root, edge and key $got, not $root $edge ${root}_$edge"
        }
    }
    set problems
} -result {}

test clock_keys_nearest_gate {each cell's gate is the clock gate nearest to it} -body {
    ::test::stitch_case clocks clocks
    set problems {}
    foreach {cell root edge gate} $expected {
        if {[::test::model_cell $cell gate] ne $gate} {
            lappend problems "$cell has gate '[::test::model_cell $cell gate]', not '$gate'"
        }
    }
    set problems
} -result {}

test clock_keys_chain_of_many_trees {a chain over fifteen cells of twelve keys passes every check} -body {
    ::test::stitch_case clocks clocks
    ::test::stitch_problems [::test::spec clocks] $::test::before
} -result {}

test clock_keys_partitions_in_scandef {each SCANDEF piece is named after the key of its cells} -body {
    ::test::stitch_case clocks clocks
    set parsed [::scandef::read [::test::out_file stitch.scandef]]
    ::test::scandef_problems $parsed {scan_in} {scan_out} 20 {}
} -result {}

::test::finish
