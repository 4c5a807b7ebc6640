# Gating order

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Write the case's chain specification with a gating_order line added
proc mode_spec {case mode {name chains.tcl}} {
    set text [::test::read_file [::test::spec $case]]
    return [::test::write_file $name "$text\ngating_order $mode\n"]
}

# Open a case and stitch it in one gating order
proc stitch_mode {case mode} {
    ::test::case_open $case
    set ::test::before [::test::db_dump]
    ::test::stitch [mode_spec $case $mode]
    return [::test::traced [::test::spec $case]]
}

# Chains that hold each gating group, by the test's own clock trace
proc group_chains {chains} {
    set result [dict create]
    set index 0
    foreach chain $chains {
        foreach cell [::test::chain_cells $chain] {
            set gate [dict get [::test::clock_key $cell] gate]
            if {$gate ne ""} {
                dict set result $gate $index 1
            }
        }
        incr index
    }
    return $result
}

# Runs that each gating group of one edge makes on its chain
proc group_runs {chains} {
    set runs [dict create]
    foreach chain $chains {
        set previous ""
        foreach cell [::test::chain_cells $chain] {
            set key [::test::clock_key $cell]
            set group ""
            if {[dict get $key gate] ne ""} {
                set group "[dict get $key gate] [dict get $key edge]"
                if {$group ne $previous} {
                    dict incr runs $group
                }
            }
            set previous $group
        }
    }
    return $runs
}

# Links between two cells of different gates, or a gated and an ungated cell
proc gate_changes {cells} {
    set count 0
    set previous ""
    foreach cell $cells {
        set gate [dict get [::test::clock_key $cell] gate]
        if {$previous ne "" && $gate ne [dict get [::test::clock_key $previous] gate]} {
            incr count
        }
        set previous $cell
    }
    return $count
}

# Compare the report's gate changes with a count from the traced chains
proc gate_change_problems {chains} {
    set json [::test::report_json]
    set problems {}
    set total 0
    foreach chain $chains figures [dict get $json chains] {
        set expected [gate_changes [::test::chain_cells $chain]]
        incr total $expected
        if {[dict get $figures gate_changes] != $expected} {
            lappend problems "[dict get $figures name] reports [dict get $figures gate_changes]\
                gate changes, the netlist has $expected"
        }
    }
    if {[dict get $json totals gate_changes] != $total} {
        lappend problems "totals report [dict get $json totals gate_changes] gate changes, not $total"
    }
    return $problems
}

# Default

test gating_order_default_is_contiguous {a specification without gating_order gives the same results as gating_order contiguous} -body {
    ::test::case_open interleave
    set start [::test::save_db start.odb]
    set plain [::test::spec interleave]
    set contiguous [mode_spec interleave contiguous]
    set script {
        ::test::stitch SPEC
        set json [::test::report_json]
        dict unset json runtime_s
        list [::test::db_dump] [::test::read_file [::test::out_file stitch.scandef]] \
            [dict get [::changes::read [::test::out_file stitch.changes.tcl]] primitives] $json
    }
    set first [::test::child plain $start [string map [list SPEC $plain] $script]]
    set second [::test::child contiguous $start [string map [list SPEC $contiguous] $script]]
    list [lmap part {netlist scandef changes report} a $first b $second {expr {$a eq $b}}] \
        [dict get [lindex $first 3] spec gating_order]
} -result {{1 1 1 1} contiguous}

test gating_order_contiguous_keeps_groups_in_runs {in the default order every gating group of one edge is one run of its chain} -body {
    ::test::stitch_case interleave interleave
    set chains [::test::traced [::test::spec interleave]]
    set runs [group_runs $chains]
    list [lsort -unique [dict values $runs]] [dict size $runs] \
        [::test::stitch_problems [::test::spec interleave] $::test::before]
} -result {1 4 {}}

# Interleaved order

test gating_order_interleaved_passes_checks {interleaved chains pass every chain check, segments and sections included} -body {
    stitch_mode interleave interleaved
    ::test::stitch_problems [::test::spec interleave] $::test::before
} -result {}

# Gating groups found on more than one chain
proc spread_groups {chains} {
    set spread {}
    dict for {gate indices} [group_chains $chains] {
        if {[dict size $indices] != 1} {
            lappend spread "$gate on chains [dict keys $indices]"
        }
    }
    return $spread
}

# Procedures of this file as a script, for a child session
proc definitions {names} {
    set text ""
    foreach name $names {
        set params {}
        foreach arg [info args $name] {
            if {[info default $name $arg value]} {
                lappend params [list $arg $value]
            } else {
                lappend params $arg
            }
        }
        append text [list proc $name $params [info body $name]] \n
    }
    return $text
}

test gating_order_interleaved_keeps_groups_on_one_chain {with interleaved order every gating group is still on exactly one chain, also one placed half in each of two rows} -body {
    set chains [stitch_mode interleave interleaved]
    set lengths [lsort -integer [lmap chain $chains {llength [::test::chain_cells $chain]}]]
    set procs [definitions {mode_spec stitch_mode group_chains spread_groups}]
    set rows [::test::child rows "" [string cat $procs {
        set chains [stitch_mode spread_group interleaved]
        list [spread_groups $chains] [::test::stitch_problems [::test::spec spread_group] $::test::before]
    }]]
    list [dict size [group_chains $chains]] [spread_groups $chains] $lengths $rows
} -result {3 {} {12 12} {{} {}}}

test gating_order_interleaved_keeps_segments_whole {a segment inside a gating group stays one run in its stated order} -body {
    set cells [concat {*}[lmap chain [stitch_mode interleave interleaved] {::test::chain_cells $chain}]]
    set at [lsearch -exact $cells a1]
    list [lrange $cells $at [expr {$at + 1}]] [dict get [::test::report_json] spec gating_order]
} -result {{a1 a2} interleaved}

test gating_order_interleaved_falling_part_first {a mixed-edge group keeps its falling cells in the falling part and its rising cells in the rising part} -body {
    set problems {}
    foreach chain [stitch_mode interleave interleaved] {
        set edges [lmap cell [::test::chain_cells $chain] {dict get [::test::clock_key $cell] edge}]
        set first_rise [lsearch -exact $edges rise]
        if {$first_rise >= 0 && "fall" in [lrange $edges $first_rise end]} {
            lappend problems "chain from [dict get $chain in] has edges $edges"
        }
    }
    set upper [::test::chain_cells [lindex [::test::traced [::test::spec interleave]] 1]]
    list $problems [lsort [lrange $upper 0 3]] [lsort [lrange $upper 4 end]]
} -result {{} {c_f0 c_f1 n0 n1} {c_r0 c_r1 c_r2 c_r3 v0 v1 v2 v3}}

test gating_order_interleaved_two_trees {two mixed-edge gates on two trees keep the falling parts first and two latches} -body {
    set chain [lindex [stitch_mode two_gates interleaved] 0]
    set edges [lmap cell [::test::chain_cells $chain] {dict get [::test::clock_key $cell] edge}]
    set latches [llength [lsearch -all -index 0 [dict get $chain elements] latch]]
    list [::test::stitch_problems [::test::spec two_gates] $::test::before] \
        [lsort -unique [lrange $edges 0 3]] [lsort -unique [lrange $edges 4 end]] $latches
} -result {{} fall rise 2}

test gating_order_interleaved_row_chained_once {groups that alternate along a row are chained along the row once} -body {
    ::test::chain_cells [lindex [stitch_mode gate_row interleaved] 0]
} -result {a0 b0 u0 a1 b1 u1}

test gating_order_interleaved_costs_less {on alternating groups the interleaved order costs less than the contiguous one} -body {
    ::test::case_open interleave
    set start [::test::save_db start.odb]
    set script {
        ::test::stitch SPEC
        dict get [::test::report_json] totals cost_um
    }
    set contiguous [::test::child contiguous $start \
        [string map [list SPEC [mode_spec interleave contiguous contiguous.tcl]] $script]]
    set interleaved [::test::child interleaved $start \
        [string map [list SPEC [mode_spec interleave interleaved interleaved.tcl]] $script]]
    puts "cost contiguous $contiguous um, interleaved $interleaved um"
    expr {$interleaved < $contiguous}
} -result 1

test gating_order_interleaved_previous_same_chains {stitching again from its own SCANDEF in interleaved order gives the same chains} -body {
    ::test::case_open interleave
    set start [::test::save_db start.odb]
    set spec [mode_spec interleave interleaved]
    ::test::stitch $spec
    set first [lmap chain [::test::traced [::test::spec interleave]] {::test::chain_cells $chain}]
    set scandef [::test::out_file stitch.scandef]
    set second [::test::child again $start [string map [list SPEC $spec SCANDEF $scandef] {
        ::test::stitch SPEC -previous SCANDEF
        lmap chain [::test::traced [::test::spec interleave]] {::test::chain_cells $chain}
    }]]
    expr {$first eq $second ? "same" : "first $first, second $second"}
} -result same

# Gate changes

test gating_order_gate_changes_row {the report counts the links that change gate, five on the interleaved row} -body {
    set chains [stitch_mode gate_row interleaved]
    list [dict get [::test::report_json] totals gate_changes] [gate_change_problems $chains]
} -result {5 {}}

test gating_order_gate_changes_contiguous {gate changes match the netlist in the contiguous order} -body {
    set chains [stitch_mode interleave contiguous]
    gate_change_problems $chains
} -result {}

test gating_order_gate_changes_two_chains {gate changes match the netlist on every chain in the interleaved order} -body {
    set chains [stitch_mode interleave interleaved]
    gate_change_problems $chains
} -result {}

test gating_order_text_report {the text report names the gating order and lists gate changes} -body {
    stitch_mode gate_row interleaved
    set text [::test::read_file [::test::out_file stitch.rpt]]
    list [regexp {gating order interleaved} $text] [regexp -line {^\s+gate_changes\s+5$} $text] \
        [regexp -line {^chain\s.*\sgate_changes\s} $text]
} -result {1 1 1}

# Bad values

proc mode_error {line} {
    ::test::case_open gate_row
    set text "[::test::read_file [::test::spec gate_row]]\n$line\n"
    ::test::input_error spec stitch {*}[::test::stitch_options [::test::spec_text $text]]
}

test gating_order_unknown_value {a gating order other than contiguous or interleaved is a spec error} -body {
    mode_error "gating_order random"
} -result {}

test gating_order_missing_value {gating_order without a value is a spec error} -body {
    mode_error "gating_order"
} -result {}

test gating_order_given_twice {gating_order given twice is a spec error} -body {
    mode_error "gating_order interleaved\ngating_order contiguous"
} -result {}

::test::finish
