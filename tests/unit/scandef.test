# SCANDEF

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# SCANDEF of the last stitch against the netlist
proc scandef_check {spec} {
    set parsed [::scandef::read [::test::out_file stitch.scandef]]
    set read [::test::read_spec [::test::spec $spec]]
    ::test::scandef_problems $parsed [dict get $read in] [dict get $read out] \
        [dict get $read max_length] [dict get $read segments]
}

test scandef_three_pieces_with_segment_in_middle {a chain with a segment in its middle is written as FLOATING, ORDERED and FLOATING pieces} -body {
    ::test::stitch_case sandwich sandwich
    set parsed [::scandef::read [::test::out_file stitch.scandef]]
    list [lmap piece [dict get $parsed pieces] {list [dict get $piece name] [dict get $piece type]}] \
        [scandef_check sandwich]
} -result {{{chain0_0 FLOATING} {chain0_1 ORDERED} {chain0_2 FLOATING}} {}}

test scandef_segment_boundaries {the pieces start and stop on the cells next to the segment} -body {
    ::test::stitch_case sandwich sandwich
    set pieces [dict get [::scandef::read [::test::out_file stitch.scandef]] pieces]
    lmap piece $pieces {list [dict get $piece start] [dict get $piece stop]}
} -result {{{PIN scan_in} {{u_mid.q_reg\[0\]} SCD}} {{l2 Q} {r0 SCD}} {{{u_mid.q_reg\[3\]} Q} {PIN scan_out}}}

test scandef_round_trip_through_check {check reads the three-piece SCANDEF back and agrees with the netlist} -body {
    ::test::stitch_case sandwich sandwich
    set outcome [::test::escan_run check -spec [::test::spec sandwich] \
                     -scandef [::test::out_file stitch.scandef] -out [file join $::test::work check]]
    package require json
    set json [json::json2dict [::test::read_file [file join $::test::work check check.json]]]
    list [dict get $outcome code] [lmap chain [dict get $json chains] {dict get $chain length}]
} -result {0 10}

test scandef_pieces_at_every_key_change {each clock key of a chain over two trees and both edges starts a piece} -body {
    ::test::stitch_case two_gates two_gates
    scandef_check two_gates
} -result {}

test scandef_forced_segments {segments that cross keys are written as ORDERED pieces joined in chain order} -body {
    ::test::stitch_case forced forced
    scandef_check forced
} -result {}

test scandef_matches_netlist_on_grid {the 302-flop case's SCANDEF matches the netlist} -body {
    ::test::stitch_case grid grid
    scandef_check grid
} -result {}

test scandef_names_as_the_database_holds_them {escaped bus names are written as the database holds them} -body {
    ::test::stitch_case segments segments
    set names {}
    foreach piece [dict get [::scandef::read [::test::out_file stitch.scandef]] pieces] {
        foreach cell [dict get $piece cells] {
            lappend names [lindex $cell 0]
        }
    }
    list [expr {{u_sr.q_reg\[7\]$_DFF_PN0_} in $names}] [scandef_check segments]
} -result {1 {}}

::test::finish
