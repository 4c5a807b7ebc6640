# Results and report

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set keys {
    top {tool version command design spec totals chains excluded splits open runtime_s}
    spec {chains max_length scan_enable test_mode test_clock}
    totals {scan_cells chained excluded chains min_length max_length lockup_latches hold_cells
            crossings cost_um manhattan_um units gating_groups segments edits}
    chain {name scan_in scan_out length units sections crossings lockup_latches hold_cells
           cost_um manhattan_um over_limit}
    section {clock length}
    excluded {instance reason}
    split {unit pieces reason}
    open {kind object reason}
}

proc missing {dictionary wanted where} {
    set problems {}
    foreach key $wanted {
        if {![dict exists $dictionary $key]} {
            lappend problems "$where lacks $key"
        }
    }
    return $problems
}

# Every key of the report table, at every level
proc key_problems {json} {
    global keys
    set problems [missing $json [dict get $keys top] report]
    if {[llength $problems]} {
        return $problems
    }
    lappend problems {*}[missing [dict get $json spec] [dict get $keys spec] spec]
    lappend problems {*}[missing [dict get $json totals] [dict get $keys totals] totals]
    lappend problems {*}[missing [dict get $json runtime_s] total runtime_s]
    foreach chain [dict get $json chains] {
        lappend problems {*}[missing $chain [dict get $keys chain] chain]
        foreach section [dict get $chain sections] {
            lappend problems {*}[missing $section [dict get $keys section] section]
        }
    }
    foreach list {excluded splits open} kind {excluded split open} {
        foreach item [dict get $json $list] {
            lappend problems {*}[missing $item [dict get $keys $kind] $list]
        }
    }
    foreach item [dict get $json open] {
        if {[dict get $item kind] ni {over_limit balance forced_link hold dropped_name}} {
            lappend problems "open item of unknown kind [dict get $item kind]"
        }
    }
    return $problems
}

# Report figures that the netlist and change list also give
proc value_problems {spec_name} {
    set json [::test::report_json]
    set spec [::test::read_spec [::test::spec $spec_name]]
    set traced [::test::traced [::test::spec $spec_name]]
    set problems {}
    set expect {
        {[dict get $json command] eq "stitch"}
        {[dict get $json design] eq [[::test::block] getName]}
        {[dict get $json tool] ne "" && [dict get $json version] ne ""}
        {[dict get $json spec chains] == [dict get $spec chains]}
        {[dict get $json spec max_length] == [dict get $spec max_length]}
        {[dict get $json spec scan_enable] eq [dict get $spec scan_enable]}
        {[dict get $json totals chains] == [llength $traced]}
        {[dict get $json totals scan_cells] == [llength [::test::scan_cells]]}
        {[dict get $json totals chained] == [::tcl::mathop::+ 0 {*}[lmap c $traced {llength [::test::chain_cells $c]}]]}
        {[dict get $json totals excluded] == [llength [dict get $json excluded]]}
        {[dict get $json totals chained] + [dict get $json totals excluded] == [dict get $json totals scan_cells]}
        {[dict get $json totals segments] == [dict size [dict get $spec segments]]}
        {[dict get $json totals edits] == [llength [dict get [::changes::read [::test::out_file stitch.changes.tcl]] primitives]]}
        {[dict get $json totals hold_cells] == 0}
    }
    foreach condition $expect {
        if {![expr $condition]} {
            lappend problems "does not hold: $condition"
        }
    }

    # Compare each chain with its trace
    set crossings 0
    set latches 0
    foreach chain [dict get $json chains] {
        set trace ""
        foreach candidate $traced {
            if {[dict get $candidate in] eq [dict get $chain scan_in]} {
                set trace $candidate
            }
        }
        if {$trace eq ""} {
            lappend problems "chain [dict get $chain name] starts at [dict get $chain scan_in], which starts no chain"
            continue
        }
        set cells [::test::chain_cells $trace]
        set sections {}
        foreach cell $cells {
            set key [dict get [::test::clock_key $cell] key]
            if {[llength $sections] && [lindex $sections end 0] eq $key} {
                lset sections end 1 [expr {[lindex $sections end 1] + 1}]
            } else {
                lappend sections [list $key 1]
            }
        }
        set reported [lmap section [dict get $chain sections] {list [dict get $section clock] [dict get $section length]}]
        set chain_latches [llength [lsearch -all -index 0 [dict get $trace elements] latch]]
        if {[dict get $chain length] != [llength $cells]} {
            lappend problems "chain [dict get $chain name] has length [dict get $chain length], the netlist [llength $cells]"
        }
        if {[dict get $chain scan_out] ne [dict get $trace out]} {
            lappend problems "chain [dict get $chain name] ends at [dict get $chain scan_out], the netlist at [dict get $trace out]"
        }
        if {$reported ne $sections} {
            lappend problems "chain [dict get $chain name] has sections $reported, the netlist $sections"
        }
        if {[dict get $chain crossings] != [llength $sections] - 1} {
            lappend problems "chain [dict get $chain name] has [dict get $chain crossings] crossings, the netlist [expr {[llength $sections] - 1}]"
        }
        if {[dict get $chain lockup_latches] != $chain_latches} {
            lappend problems "chain [dict get $chain name] has [dict get $chain lockup_latches] latches, the netlist $chain_latches"
        }
        incr crossings [dict get $chain crossings]
        incr latches $chain_latches
    }
    if {[dict get $json totals crossings] != $crossings} {
        lappend problems "totals give [dict get $json totals crossings] crossings, the chains $crossings"
    }
    if {[dict get $json totals lockup_latches] != $latches} {
        lappend problems "totals give [dict get $json totals lockup_latches] latches, the netlist $latches"
    }
    return $problems
}

test report_files_written {stitch writes its SCANDEF, change list, text report and JSON into the output folder} -body {
    ::test::stitch_case small small
    lmap name {stitch.scandef stitch.changes.tcl stitch.rpt stitch.json} {
        expr {[file size [::test::out_file $name]] > 0}
    }
} -result {1 1 1 1}

test report_stitch_result {stitch returns the files it wrote and its edit count} -body {
    ::test::case_open small
    set result [dict get [::test::stitch [::test::spec small]] result]
    set files [lmap key {scandef changes report json} {
        expr {[dict exists $result $key] && [file exists [dict get $result $key]]}
    }]
    list $files [expr {[dict get $result edits] == [llength [dict get [::changes::read [::test::out_file stitch.changes.tcl]] primitives]]}]
} -result {{1 1 1 1} 1}

test report_output_folder_created {a missing output folder is created, parents too} -body {
    ::test::case_open small
    set out [file join $::test::work deep new out]
    ::test::escan_ok stitch -spec [::test::spec small] -slow_liberty [::test::slow_libs] \
        -fast_liberty [::test::fast_libs] -out $out
    file exists [file join $out stitch.json]
} -result 1

test report_old_results_overwritten {result files left by an earlier run are overwritten} -body {
    ::test::case_open small
    foreach name {stitch.json stitch.rpt stitch.scandef stitch.changes.tcl} {
        ::test::write_file [file join out $name] "stale\n"
    }
    ::test::stitch [::test::spec small]
    list [key_problems [::test::report_json]] \
        [catch {::scandef::read [::test::out_file stitch.scandef]}] \
        [catch {::changes::read [::test::out_file stitch.changes.tcl]}]
} -result {{} 0 0}

test report_json_keys {the JSON holds every key of the report table} -body {
    ::test::stitch_case oversize oversize_gate
    key_problems [::test::report_json]
} -result {}

test report_json_keys_with_open_items {the JSON holds every key when chains go over their limit} -body {
    ::test::stitch_case forced forced
    key_problems [::test::report_json]
} -result {}

test report_values_small {the report's figures agree with the netlist on the eight-flop case} -body {
    ::test::stitch_case small small
    value_problems small
} -result {}

test report_values_two_trees {the report's figures agree with the netlist on two trees and both edges} -body {
    ::test::stitch_case two_gates two_gates
    value_problems two_gates
} -result {}

test report_values_grid {the report's figures agree with the netlist on the 302-flop case} -body {
    ::test::stitch_case grid grid
    value_problems grid
} -result {}

test report_unit_and_group_counts {units, gating groups and segments are counted} -body {
    ::test::stitch_case merge merge
    set totals [dict get [::test::report_json] totals]
    list [dict get $totals units] [dict get $totals gating_groups] [dict get $totals segments]
} -result {7 2 1}

test report_records_test_ports {the test-mode and test-clock ports are recorded} -body {
    ::test::stitch_case two_gates two_gates
    set spec [dict get [::test::report_json] spec]
    list [dict get $spec test_mode] [dict get $spec test_clock]
} -result {test_mode test_clk}

test report_exclusion_reason {an exclusion keeps the reason that the specification gives} -body {
    ::test::stitch_case oversize oversize_gate
    set reasons {}
    foreach item [dict get [::test::report_json] excluded] {
        dict set reasons [dict get $item instance] [dict get $item reason]
    }
    list [dict size $reasons] [dict get $reasons {u_run.q_reg\[3\]}]
} -result {9 {kept off the chains for this case}}

test report_text_names_every_chain {the text report has a line for each chain} -body {
    ::test::stitch_case grid grid
    set text [::test::read_file [::test::out_file stitch.rpt]]
    set missing {}
    foreach chain [dict get [::test::report_json] chains] {
        if {![regexp -line "(^|\\s)[dict get $chain name](\\s|$)" $text]} {
            lappend missing [dict get $chain name]
        }
    }
    set missing
} -result {}

test report_checks_flag_a_wrong_report {the report checks catch a wrong length and a missing key} -body {
    ::test::stitch_case small small
    set path [::test::out_file stitch.json]
    set text [::test::read_file $path]
    set json [::test::report_json]
    dict unset json totals edits
    set count [regsub {"length": *4} $text {"length": 5} text]
    set channel [open $path w]
    puts $channel $text
    close $channel
    list $count [llength [value_problems small]] [key_problems $json]
} -result {1 1 {{totals lacks edits}}}

::test::finish
