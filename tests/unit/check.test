# Chain check

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc run_check {args} {
    ::test::escan_run check -spec [::test::spec small] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -out [file join $::test::work check] {*}$args
}

# Whether a check run failed: it returns normally with its pass flag at 0
proc check_failed {outcome} {
    if {[dict get $outcome code] != 0} {
        return "check raised an error: [dict get $outcome result]"
    }
    set result [dict get $outcome result]
    if {[catch {dict get $result pass} pass]} {
        return "no pass flag in the result '$result'"
    }
    return [expr {!$pass}]
}

# Check a hand-stitched small case against a SCANDEF written for it
proc check_hand_chains {spec chains} {
    ::test::case_open small
    set hand {}
    set pieces {}
    foreach cells $chains index {0 1} {
        lappend hand [list "scan_in\[$index\]" "scan_out\[$index\]" $cells]
        lappend pieces [list [list clk_rise "scan_in\[$index\]" $cells "scan_out\[$index\]"]]
    }
    ::test::hand_stitch scan_en $hand
    set scandef [::test::write_file hand.scandef [::test::scandef_text_chains small $pieces 4]]
    check_failed [::test::escan_run check -spec $spec -scandef $scandef \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -out [file join $::test::work check]]
}

proc check_json {} {
    package require json
    json::json2dict [::test::read_file [file join $::test::work check check.json]]
}

# Exchange the scan-data nets of two cells, one on each chain
proc swap_links {a b} {
    set net_a [[::test::iterm $a SCD] getNet]
    set net_b [[::test::iterm $b SCD] getNet]
    [::test::iterm $a SCD] disconnect
    [::test::iterm $b SCD] disconnect
    [::test::iterm $a SCD] connect $net_b
    [::test::iterm $b SCD] connect $net_a
}

test check_passes_on_stitched_design {check agrees with the SCANDEF that stitch wrote} -body {
    ::test::stitch_case small small
    set outcome [run_check]
    list [check_failed $outcome] [file exists [file join $::test::work check check.rpt]]
} -result {0 1}

test check_reports_lengths {check reports the chain lengths of the netlist} -body {
    ::test::stitch_case grid grid
    ::test::escan_ok check -spec [::test::spec grid] -scandef [::test::out_file stitch.scandef] \
        -out [file join $::test::work check]
    set reported [lsort -integer [lmap chain [dict get [check_json] chains] {dict get $chain length}]]
    expr {$reported eq [lsort -integer [::test::chain_lengths [::test::spec grid]]]}
} -result 1

test check_is_read_only {check leaves the database as it was} -body {
    ::test::stitch_case small small
    set before [::test::db_dump]
    run_check
    ::test::dump_diff $before [::test::db_dump]
} -result {}

test check_fails_on_two_swapped_links {check fails when two links no longer match the SCANDEF} -body {
    ::test::stitch_case small small
    set chains [::test::traced [::test::spec small]]
    swap_links [lindex [::test::chain_cells [lindex $chains 0]] 1] [lindex [::test::chain_cells [lindex $chains 1]] 1]
    set before [::test::db_dump]
    set outcome [run_check]
    list [check_failed $outcome] [::test::dump_diff $before [::test::db_dump]]
} -result {1 {}}

test check_fails_on_links_swapped_within_a_chain {check fails when two cells of one chain change places} -body {
    ::test::stitch_case sandwich sandwich
    set cells [::test::chain_cells [lindex [::test::traced [::test::spec sandwich]] 0]]
    lassign $cells first second third
    set into_first [[::test::iterm $first SCD] getNet]
    set into_second [[::test::iterm $second SCD] getNet]
    set into_third [[::test::iterm $third SCD] getNet]
    foreach {cell net} [list $first $into_second $second $into_first $third $into_second] {
        [::test::iterm $cell SCD] disconnect
    }
    [::test::iterm $second SCD] connect $into_first
    [::test::iterm $first SCD] connect [[::test::iterm $second Q] getNet]
    [::test::iterm $third SCD] connect [[::test::iterm $first Q] getNet]
    set outcome [::test::escan_run check -spec [::test::spec sandwich] \
        -scandef [::test::out_file stitch.scandef] -slow_liberty [::test::slow_libs] \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work check]]
    check_failed $outcome
} -result 1

test check_with_timing_lists_hold_endpoints {with Liberty and a shift SDC, check lists shift-mode hold endpoints by class} -body {
    ::test::stitch_case two_gates two_gates
    ::test::escan_ok check -spec [::test::spec two_gates] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases two_gates.func.sdc] \
        -shift_sdc [file join $::test::cases two_gates.shift.sdc] -out [file join $::test::work check]
    set json [check_json]
    set problems {}
    if {![dict exists $json hold]} {
        lappend problems "check.json has no hold list"
    } else {
        foreach item [dict get $json hold] {
            foreach key {corner endpoint slack_ns class} {
                if {![dict exists $item $key]} {
                    lappend problems "hold item lacks $key"
                }
            }
            if {[dict exists $item class] && [dict get $item class] ni {scan_link port functional_input other}} {
                lappend problems "hold item of unknown class [dict get $item class]"
            }
            if {[dict exists $item slack_ns] && [dict get $item slack_ns] >= 0} {
                lappend problems "hold item with slack [dict get $item slack_ns] is not below zero"
            }
        }
    }
    set problems
} -result {}

test check_passes_on_hand_stitched_chains {check passes on chains stitched by hand with a SCANDEF written for them} -body {
    check_hand_chains [::test::spec small] {{f0 f1 f2 f3} {f4 f5 f6 f7}}
} -result 0

test check_fails_on_chain_over_limit {check fails on a chain longer than the maximum length} -body {
    check_hand_chains [::test::spec small] {{f0 f1 f2 f3 f4} {f5 f6 f7}}
} -result 1

test check_fails_on_spread_of_two {check fails on chains of 5 and 3 flops that nothing forces} -body {
    set spec [::test::spec_text [string map {"max_length 4" "max_length 6"} [::test::read_file [::test::spec small]]]]
    check_hand_chains $spec {{f0 f1 f2 f3 f4} {f5 f6 f7}}
} -result 1

test check_fails_on_missing_cell {check fails when a scan cell is on no chain} -body {
    check_hand_chains [::test::spec small] {{f0 f1 f2 f3} {f4 f5 f6}}
} -result 1

test check_fails_without_liberty {check without Liberty lists its clock checks as not checked and fails} -body {
    ::test::stitch_case small small
    set outcome [::test::escan_run check -spec [::test::spec small] \
                     -scandef [::test::out_file stitch.scandef] -out [file join $::test::work check]]
    check_failed $outcome
} -result 1

test check_without_timing_has_null_hold {check with Liberty but no shift SDC times nothing and writes hold as null} -body {
    ::test::stitch_case small small
    run_check
    dict get [check_json] hold
} -result null

test check_fails_on_shift_hold_violation {check with timing fails on a scan link whose capture clock comes 2 ns late} -body {
    ::test::stitch_case skew skew
    set outcome [::test::escan_run check -spec [::test::spec skew] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -shift_sdc [file join $::test::cases single_clock.shift.sdc] -out [file join $::test::work check]]
    set found {}
    foreach item [dict get [check_json] hold] {
        if {[string match g0*SCD [dict get $item endpoint]] && [dict get $item slack_ns] < 0} {
            lappend found [dict get $item class]
        }
    }
    list [check_failed $outcome] [lsort -unique $found]
} -result {1 scan_link}

test check_times_ports_on_the_built_tree {check counts a port budget written against the mean clock arrival from the built tree, where the scan-in link of the deep-clock case meets hold} -body {
    ::test::stitch_case port_budget port_budget
    set outcome [::test::escan_run check -spec [::test::spec port_budget] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -shift_sdc [file join $::test::cases port_budget.shift.sdc] -out [file join $::test::work check]]
    set found {}
    foreach item [dict get [check_json] hold] {
        lappend found [list [dict get $item corner] [dict get $item endpoint] [dict get $item slack_ns]]
    }
    list [check_failed $outcome] $found [info exists ::clock_tree_built]
} -result {0 {} 0}

test check_result_keys {check returns its pass flag and the files it wrote} -body {
    ::test::stitch_case small small
    set result [dict get [run_check] result]
    list [lsort [dict keys $result]] [file exists [dict get $result json]] [file exists [dict get $result report]]
} -result {{json pass report} 1 1}

::test::finish
