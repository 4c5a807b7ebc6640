# Lockup latches and section order

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Elements between two consecutive cells of a chain
proc link_between {spec launch capture} {
    foreach chain [::test::traced [::test::spec $spec]] {
        foreach link [::test::chain_links $chain] {
            if {[lindex $link 0] eq $launch && [lindex $link 1] eq $capture} {
                return [llength [lindex $link 2]]
            }
        }
    }
    return "no link $launch -> $capture"
}

test lockup_forced_rows_pass_checks {segments that force every row of the table give chains that pass every check} -body {
    ::test::stitch_case forced forced
    ::test::stitch_problems [::test::spec forced] $::test::before
} -result {}

test lockup_row_same_tree_same_edge {a rise to rise link on one tree has no latch} -body {
    ::test::stitch_case forced forced
    list [link_between forced a_r0 a_r1] [expr {[::test::net_of a_r1 SCD] eq [::test::net_of a_r0 Q]}]
} -result {0 1}

test lockup_row_rise_to_rise_across_trees {a rise to rise link across trees has one latch} -body {
    ::test::stitch_case forced forced
    link_between forced b_r0 a_r2
} -result 1

test lockup_row_fall_to_fall_across_trees {a fall to fall link across trees has one latch} -body {
    ::test::stitch_case forced forced
    link_between forced a_f0 b_f0
} -result 1

test lockup_row_rise_to_fall_same_tree {a rise to fall link on one tree has one latch} -body {
    ::test::stitch_case forced forced
    link_between forced a_r3 a_f1
} -result 1

test lockup_row_rise_to_fall_across_trees_forced {a rise to fall link across trees that a segment forces has a latch and is reported} -body {
    ::test::stitch_case forced forced
    set reported 0
    foreach item [dict get [::test::report_json] open] {
        if {[dict get $item kind] eq "forced_link"
            && [string match *a_r4* "[dict get $item object] [dict get $item reason]"]} {
            set reported 1
        }
    }
    list [link_between forced a_r4 b_f1] $reported
} -result {1 1}

test lockup_row_fall_to_rise {a fall to rise link has no latch} -body {
    ::test::stitch_case forced forced
    list [link_between forced a_f2 b_r1] [expr {[::test::net_of b_r1 SCD] eq [::test::net_of a_f2 Q]}]
} -result {0 1}

test lockup_forced_links_reported {every segment link that needs a latch is listed as a forced link} -body {
    ::test::stitch_case forced forced
    set items [lmap item [dict get [::test::report_json] open] {
        if {[dict get $item kind] ne "forced_link"} continue
        list [dict get $item object] [dict get $item reason]
    }]
    set named {}
    foreach capture {a_r2 b_f0 a_f1 b_f1} {
        lappend named [expr {[string first $capture $items] >= 0}]
    }
    list [llength $items] $named
} -result {4 {1 1 1 1}}

test lockup_crossing_segment_is_the_only_crossing {a segment that crosses trees stands where only it crosses them} -body {
    ::test::case_open forced
    set spec [::test::spec_text [join {
        "chains 1" "max_length 12" "scan_ports scan_in scan_out" "scan_enable scan_en"
        "test_mode test_mode" "test_clock test_clk" "segment row b_r0 a_r2"
    } \n]\n]
    ::test::stitch $spec
    set crossings {}
    foreach link [::test::chain_links [lindex [::test::traced $spec] 0]] {
        lassign $link launch capture
        set from [::test::clock_key $launch]
        set to [::test::clock_key $capture]
        if {[dict get $from edge] eq "rise" && [dict get $to edge] eq "rise"
            && [dict get $from root] ne [dict get $to root]} {
            lappend crossings "$launch $capture"
        }
    }
    set crossings
} -result {{b_r0 a_r2}}

test lockup_report_counts_latches {the report counts the latches that the netlist holds} -body {
    ::test::stitch_case forced forced
    set latches [llength [lsearch -all -regexp [lmap inst [[::test::block] getInsts] {$inst getName}] {^escan_lockup_[0-9]+$}]]
    set json [::test::report_json]
    set per_chain 0
    foreach chain [dict get $json chains] {
        incr per_chain [dict get $chain lockup_latches]
    }
    list [expr {$latches > 0}] [expr {$latches == [dict get $json totals lockup_latches]}] [expr {$latches == $per_chain}]
} -result {1 1 1}

test lockup_two_mixed_gates_two_trees {two mixed-edge gates on two trees give falling parts first and two latches} -body {
    ::test::stitch_case two_gates two_gates
    set chain [lindex [::test::traced [::test::spec two_gates]] 0]
    set edges [lmap cell [::test::chain_cells $chain] {dict get [::test::clock_key $cell] edge}]
    set latches [llength [lsearch -all -index 0 [dict get $chain elements] latch]]
    list [::test::stitch_problems [::test::spec two_gates] $::test::before] \
        [lsort -unique [lrange $edges 0 3]] [lsort -unique [lrange $edges 4 end]] $latches
} -result {{} fall rise 2}

test lockup_names_already_in_use {latches, ties and nets get unused names when the design already holds escan names} -body {
    ::test::stitch_case lockup_names lockup_names
    set problems [::test::stitch_problems [::test::spec lockup_names] $::test::before]
    foreach line $::test::before {
        if {[string match *escan_* $line] && [lsearch -exact [::test::db_dump] $line] < 0} {
            lappend problems "existing object changed: $line"
        }
    }
    set problems
} -result {}

test lockup_cell_from_specification {the lockup_cell command chooses the latch master} -body {
    ::test::case_open lockup_names
    set before [::test::db_dump]
    set spec [::test::spec_text "[::test::read_file [::test::spec lockup_names]]\nlockup_cell sg13g2_dllr_1\n"]
    ::test::stitch $spec
    set masters {}
    foreach inst [[::test::block] getInsts] {
        if {[regexp {^escan_lockup_[0-9]+$} [$inst getName]] && [$inst getName] ne "escan_lockup_0"} {
            lappend masters [[$inst getMaster] getName]
        }
    }
    list [lsort -unique $masters] [::test::stitch_problems $spec $before]
} -result {sg13g2_dllr_1 {}}

test lockup_latches_add_no_bit {chain lengths count scan cells, not latches} -body {
    ::test::stitch_case clocks clocks
    set chain [lindex [dict get [::test::report_json] chains] 0]
    list [dict get $chain length] [expr {[dict get $chain lockup_latches] > 0}]
} -result {15 1}

::test::finish
