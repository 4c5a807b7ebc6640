# Netlist drops with a previous SCANDEF

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc stitch_drop {} {
    ::test::stitch_case prev_v2 prev_v2 -previous [file join $::test::cases prev_v2.previous.scandef]
}

# Survivors of each previous chain, in their new order
proc survivors {chains} {
    set result {}
    foreach chain $chains old {{r0 r1 r2 r4 r5} {r6 r7 s0 s2 s3}} {
        set cells [::test::chain_cells $chain]
        lappend result [lmap cell $cells {expr {$cell in $old ? $cell : [continue]}}]
    }
    return $result
}

test previous_drop_survivors_keep_chain_and_order {flops that survive a drop keep their chain and relative order} -body {
    stitch_drop
    survivors [::test::traced [::test::spec prev_v2]]
} -result {{r0 r1 r2 r4 r5} {r6 r7 s0 s2 s3}}

test previous_drop_reports_dropped_names {removed and renamed flops and the old latch are reported as dropped names} -body {
    stitch_drop
    set dropped {}
    foreach item [dict get [::test::report_json] open] {
        if {[dict get $item kind] eq "dropped_name"} {
            lappend dropped [dict get $item object]
        }
    }
    lsort $dropped
} -result {escan_lockup_3 r3 s1}

test previous_drop_chains_pass_checks {the chains after the drop are balanced and pass every check} -body {
    stitch_drop
    list [lsort -integer [::test::chain_lengths [::test::spec prev_v2]]] \
        [::test::stitch_problems [::test::spec prev_v2] $::test::before]
} -result {{6 7} {}}

test previous_drop_latches_derived_again {the crossing between the trees gets a new latch, not the old one's name} -body {
    stitch_drop
    set latches {}
    foreach chain [::test::traced [::test::spec prev_v2]] {
        foreach element [dict get $chain elements] {
            if {[lindex $element 0] eq "latch"} {
                lappend latches [lindex $element 1]
            }
        }
    }
    list [llength $latches] [expr {[[::test::block] findInst escan_lockup_3] eq "NULL" || "escan_lockup_3" in $latches}]
} -result {1 1}

test previous_same_netlist_same_chains {stitching again from its own SCANDEF gives the same chains} -body {
    ::test::case_open prev_v1
    set start [::test::save_db start.odb]
    ::test::stitch [::test::spec prev_v1]
    set first [lmap chain [::test::traced [::test::spec prev_v1]] {::test::chain_cells $chain}]
    set scandef [::test::out_file stitch.scandef]
    set second [::test::child again $start [string map [list SCANDEF $scandef] {
        ::test::stitch [::test::spec prev_v1] -previous SCANDEF
        lmap chain [::test::traced [::test::spec prev_v1]] {::test::chain_cells $chain}
    }]]
    expr {$first eq $second ? "same" : "first $first, second $second"}
} -result same

test previous_split_unit_goes_to_majority_chain {a gating group split over two previous chains goes whole to the chain that held most of it} -body {
    ::test::stitch_case line line -previous [file join $::test::cases line.previous.scandef]
    lmap chain [::test::traced [::test::spec line]] {lsort [::test::chain_cells $chain]}
} -result {{a0 a1 a2 d0 d1 d2} {b0 b1 c0 c1 e0 e1}}

test previous_split_unit_keeps_order {the other survivors keep their previous order} -body {
    ::test::stitch_case line line -previous [file join $::test::cases line.previous.scandef]
    set cells [::test::chain_cells [lindex [::test::traced [::test::spec line]] 1]]
    list [expr {[lsearch $cells b0] < [lsearch $cells b1]}] [expr {[lsearch $cells b1] < [lsearch $cells c0]}] \
        [expr {[lsearch $cells c1] < [lsearch $cells e0]}] [expr {[lsearch $cells e0] < [lsearch $cells e1]}]
} -result {1 1 1 1}

::test::finish
