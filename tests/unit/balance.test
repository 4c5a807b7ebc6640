# Balancing over whole units

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc sorted_lengths {spec} {
    lsort -integer [::test::chain_lengths [::test::spec $spec]]
}

# Open items of one kind in the stitch report
proc open_items {kind} {
    set items {}
    foreach item [dict get [::test::report_json] open] {
        if {[dict get $item kind] eq $kind} {
            lappend items $item
        }
    }
    return $items
}

test balance_units_of_three_two_two_three_two {units of 3, 2, 2, 3 and 2 flops on a line make two chains of 6} -body {
    ::test::stitch_case line line
    list [sorted_lengths line] [::test::stitch_problems [::test::spec line] $::test::before]
} -result {{6 6} {}}

test balance_line_reports_no_open_item {the balanced line case leaves no balance or over-limit item} -body {
    ::test::stitch_case line line
    concat [open_items balance] [open_items over_limit]
} -result {}

test balance_oversized_segment_goes_over_limit {a segment longer than the maximum length makes one chain over its limit} -body {
    ::test::stitch_case oversize oversize_segment
    set reasons {}
    foreach chain [lsort -index 1 -integer [lmap chain [dict get [::test::report_json] chains] {
        list [dict get $chain over_limit] [dict get $chain length]
    }]] {
        lappend reasons {*}$chain
    }
    list [sorted_lengths oversize_segment] $reasons
} -result {{4 8} {null 4 {segment run has 8 flops} 8}}

test balance_oversized_segment_listed_open {the over-limit chain is listed among the open items} -body {
    ::test::stitch_case oversize oversize_segment
    llength [open_items over_limit]
} -result 1

test balance_oversized_segment_chains_pass_checks {the oversized segment stays whole and in order} -body {
    ::test::stitch_case oversize oversize_segment
    set over {}
    foreach chain [::test::traced [::test::spec oversize_segment]] {
        if {[llength [::test::chain_cells $chain]] > 6} {
            lappend over [dict get $chain in]
        }
    }
    ::test::stitch_problems [::test::spec oversize_segment] $::test::before -over_limit $over
} -result {}

test balance_oversized_gate_is_split {a gating group larger than the chain target is split in two and reported} -body {
    ::test::stitch_case oversize oversize_gate
    set splits [dict get [::test::report_json] splits]
    list [sorted_lengths oversize_gate] [llength $splits] [dict get [lindex $splits 0] pieces] \
        [expr {[dict get [lindex $splits 0] reason] ne ""}]
} -result {{6 6} 1 2 1}

test balance_oversized_gate_chains_pass_checks {the split gating group case passes every other check} -body {
    ::test::stitch_case oversize oversize_gate
    ::test::stitch_problems [::test::spec oversize_gate] $::test::before -split_units u_cg
} -result {}

test balance_forced_spread_is_reported {three groups of three on two chains give 6 and 3 with a balance item} -body {
    ::test::stitch_case spread spread
    list [sorted_lengths spread] [llength [open_items balance]] \
        [::test::stitch_problems [::test::spec spread] $::test::before]
} -result {{3 6} 1 {}}

test balance_within_one_on_three_hundred_flops {seven chains over 302 flops differ by at most one} -body {
    ::test::stitch_case grid grid
    set lengths [sorted_lengths grid]
    list [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] [::tcl::mathop::+ {*}$lengths] $lengths
} -match glob -result {1 302 *}

test balance_grid_chains_pass_checks {the 302-flop case passes every chain check} -body {
    ::test::stitch_case grid grid
    ::test::stitch_problems [::test::spec grid] $::test::before
} -result {}

test balance_report_lengths_agree {the report's chain lengths and totals match the netlist} -body {
    ::test::stitch_case grid grid
    set json [::test::report_json]
    set lengths [lmap chain [dict get $json chains] {dict get $chain length}]
    set traced [::test::chain_lengths [::test::spec grid]]
    list [expr {[lsort -integer $lengths] eq [lsort -integer $traced]}] \
        [dict get $json totals min_length] [dict get $json totals max_length] \
        [tcl::mathfunc::min {*}$traced] [tcl::mathfunc::max {*}$traced]
} -match glob -result {1 4? 4? 4? 4?}

test balance_shortage_of_room_is_no_error {more flops than the chains can hold gives over-limit chains with reasons, not an error} -body {
    ::test::case_open small
    set before [::test::db_dump]
    set spec [::test::spec_text [string map {"max_length 4" "max_length 3"} [::test::read_file [::test::spec small]]]]
    ::test::stitch $spec
    set reasons [lmap chain [dict get [::test::report_json] chains] {dict get $chain over_limit}]
    set ports [lmap chain [::test::traced $spec] {dict get $chain in}]
    list [lsort -integer [::test::chain_lengths $spec]] [lsort -unique $reasons] [llength [open_items over_limit]] \
        [::test::stitch_problems $spec $before -over_limit $ports]
} -result {{4 4} {{8 scan cells do not fit on 2 chains of 3}} 2 {}}

::test::finish
