# Reorder after the clock tree

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc reorder_options {case} {
    list -spec [::test::spec $case] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases $case.func.sdc] \
        -shift_sdc [file join $::test::cases $case.shift.sdc] -out [file join $::test::work reorder]
}

# Clock sections and latches of each chain
proc sections {spec} {
    lmap chain [::test::traced $spec] {
        set runs {}
        foreach element [dict get $chain elements] {
            lassign $element kind name
            if {$kind eq "latch"} {
                lappend runs $name
            } elseif {$kind eq "cell"} {
                set key [dict get [::test::clock_key $name] key]
                if {[lindex $runs end] ne $key} {
                    lappend runs $key
                }
            }
        }
        set runs
    }
}

test reorder_keeps_sections_and_latches {reorder keeps each chain's clock sections and its lockup latches} -body {
    ::test::stitch_case two_gates two_gates
    set before [sections [::test::spec two_gates]]
    ::test::escan_ok reorder {*}[reorder_options two_gates]
    set after [sections [::test::spec two_gates]]
    expr {$before eq $after ? "same" : "before $before, after $after"}
} -result same

test reorder_chains_stay_whole {after reorder every scan cell is on one chain and each chain ends at its own port} -body {
    ::test::stitch_case grid grid
    ::test::escan_ok reorder -spec [::test::spec grid] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases grid.func.sdc] \
        -shift_sdc [file join $::test::cases grid.shift.sdc] -out [file join $::test::work reorder]
    set problems {}
    foreach chain [::test::traced [::test::spec grid]] {
        lappend problems {*}[dict get $chain problems]
    }
    set cells [lsort [concat {*}[lmap chain [::test::traced [::test::spec grid]] {::test::chain_cells $chain}]]]
    if {$cells ne [::test::scan_cells]} {
        lappend problems "chained cells differ from the scan cells"
    }
    set problems
} -result {}

test reorder_writes_results {reorder writes its SCANDEF, change list and a report with the hold list} -body {
    ::test::stitch_case two_gates two_gates
    ::test::escan_ok reorder {*}[reorder_options two_gates]
    package require json
    set folder [file join $::test::work reorder]
    set json [json::json2dict [::test::read_file [file join $folder reorder.json]]]
    set parsed [::scandef::read [file join $folder reorder.scandef]]
    list [dict get $json command] [dict exists $json hold] \
        [::test::scandef_problems $parsed {scan_in} {scan_out} 10 {}] \
        [catch {::changes::read [file join $folder reorder.changes.tcl]}]
} -result {reorder 1 {} 0}

test reorder_replay_matches {the reorder change list replayed on the stitched database gives the reordered netlist} -body {
    ::test::stitch_case two_gates two_gates
    set stitched [::test::save_db stitched.odb]
    ::test::escan_ok reorder {*}[reorder_options two_gates]
    set reordered [::test::db_dump]
    set changes [file join $::test::work reorder reorder.changes.tcl]
    set replayed [::test::child replay $stitched [list apply {{changes} {
        ::test::escan_ok replay $changes
        ::test::db_dump
    }} $changes]]
    ::test::dump_diff $reordered $replayed
} -result {}

test reorder_rejects_chains_that_differ {reorder on chains that differ from the SCANDEF is a state error} -body {
    ::test::stitch_case small small
    set chains [::test::traced [::test::spec small]]
    set a [lindex [::test::chain_cells [lindex $chains 0]] 1]
    set b [lindex [::test::chain_cells [lindex $chains 1]] 1]
    set net_a [[::test::iterm $a SCD] getNet]
    set net_b [[::test::iterm $b SCD] getNet]
    [::test::iterm $a SCD] disconnect
    [::test::iterm $b SCD] disconnect
    [::test::iterm $a SCD] connect $net_b
    [::test::iterm $b SCD] connect $net_a
    ::test::input_error state reorder -spec [::test::spec small] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases single_clock.func.sdc] \
        -shift_sdc [file join $::test::cases single_clock.shift.sdc] -out [file join $::test::work reorder]
} -result {}

test reorder_missing_scandef {reorder without -scandef is an option error} -body {
    ::test::stitch_case two_gates two_gates
    set options [reorder_options two_gates]
    set at [lsearch -exact $options -scandef]
    ::test::input_error option reorder {*}[lreplace $options $at [expr {$at + 1}]]
} -result {}

test reorder_bad_hold_margin {a hold margin that is not a number is an option error} -body {
    ::test::stitch_case two_gates two_gates
    ::test::input_error option reorder {*}[reorder_options two_gates] -hold_margin fast
} -result {}

test reorder_bad_shift_sdc {a shift SDC that does not read is an sdc error} -body {
    ::test::stitch_case two_gates two_gates
    set sdc [::test::write_file bad.sdc "set_bogus_constraint 1\n"]
    set options [reorder_options two_gates]
    lset options [expr {[lsearch -exact $options -shift_sdc] + 1}] $sdc
    ::test::input_error sdc reorder {*}$options
} -result {}

test reorder_keeps_dont_touch {reorder connects and disconnects no pin of a dont-touch cell or net} -body {
    ::test::stitch_case dont_touch dont_touch
    set before [::test::db_dump]
    ::test::escan_ok reorder -spec [::test::spec dont_touch] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases single_clock.func.sdc] \
        -shift_sdc [file join $::test::cases single_clock.shift.sdc] -out [file join $::test::work reorder]
    set after [::test::db_dump]
    set frozen {dt_on dt_free u_sync}
    set lines {}
    foreach line [::test::dump_diff $before $after] {
        set entry [string range $line 2 end]
        if {([lindex $entry 0] eq "pin" && ([lindex $entry 1] in $frozen || [lindex $entry 3] eq "dt_net_q"))} {
            lappend lines $line
        }
    }
    set lines
} -result {}

test reorder_fixes_shift_hold {reorder puts hold cells on the scan link that misses hold by 2 ns of clock skew} -body {
    ::test::stitch_case skew skew
    ::test::escan_ok reorder -spec [::test::spec skew] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases single_clock.func.sdc] \
        -shift_sdc [file join $::test::cases single_clock.shift.sdc] -out [file join $::test::work reorder]
    package require json
    set json [json::json2dict [::test::read_file [file join $::test::work reorder reorder.json]]]
    set open_links {}
    foreach item [dict get $json hold] {
        if {[dict get $item class] eq "scan_link"} {
            lappend open_links [dict get $item endpoint]
        }
    }
    set chain [lindex [::test::traced [::test::spec skew]] 0]
    set through [llength [lsearch -all -index 0 [dict get $chain elements] through]]
    list [expr {[dict get $json totals hold_cells] > 0}] [expr {$through > 0}] $open_links
} -result {1 1 {}}

# Fast-corner hold slack of a scan-in link in a fresh session on a saved
# database. With built at 1 the shift SDC is read as a sign-off session reads
# it after the tree, and with 0 its port budgets count from the ideal edge.
proc port_link_slack {odb sdc pin built} {
    ::test::child port_link_$built $odb [list apply {{sdc pin built slow fast} {
        ::test::load_escan
        define_corners slow fast
        foreach path $slow {
            read_liberty -corner slow $path
        }
        foreach path $fast {
            read_liberty -corner fast $path
        }
        set layer [::escan::check::middle_layer [ord::get_db_block]]
        set_wire_rc -signal -layer $layer
        set_wire_rc -clock -layer $layer
        estimate_parasitics -placement
        set_timing_derate -early 0.95
        set_timing_derate -late 1.05
        if {$built} {
            set ::clock_tree_built 1
        }
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]] 0]
        format %.3f [sta::time_sta_ui [$path slack]]
    }} $sdc $pin $built [::test::slow_libs] [::test::fast_libs]]
}

test reorder_times_ports_on_the_built_tree {reorder counts a port budget written against the mean clock arrival from the built tree, so a scan-in link that meets hold there gets no hold cell} -body {
    ::test::stitch_case port_budget port_budget
    set stitched [::test::save_db stitched.odb]
    set sdc [file join $::test::cases port_budget.shift.sdc]
    set first [lindex [::test::chain_cells [lindex [::test::traced [::test::spec port_budget]] 0]] 0]
    set ideal [port_link_slack $stitched $sdc $first/SCD 0]
    set built [port_link_slack $stitched $sdc $first/SCD 1]
    ::test::expect {$ideal < 0.0} "the case's scan-in link meets hold even against the ideal edge ($ideal ns)"
    ::test::expect {$built >= 0.05} "the case's scan-in link misses the hold margin on the built tree ($built ns)"
    ::test::escan_ok reorder -spec [::test::spec port_budget] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases single_clock.func.sdc] -shift_sdc $sdc \
        -out [file join $::test::work reorder]
    package require json
    set json [json::json2dict [::test::read_file [file join $::test::work reorder reorder.json]]]
    dict get $json totals hold_cells
} -result 0

::test::finish
