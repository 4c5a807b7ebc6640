# Gating groups, segments and units

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test unit_mixed_edge_gate_is_one_unit {a gate that drives both edges makes one unit} -body {
    ::test::stitch_case mixed_gate mixed_gate
    ::test::model_unit_of g_f0
} -result {g_f0 g_f1 g_r0 g_r1 g_r2 g_r3 g_r4 g_r5}

test unit_mixed_edge_gate_on_one_chain_falling_first {the mixed-edge gate sits on one chain with its falling flops first} -body {
    ::test::stitch_case mixed_gate mixed_gate
    set chain [::test::chain_of g_f0 [::test::traced [::test::spec mixed_gate]]]
    set cells [::test::chain_cells $chain]
    set problems {}
    foreach cell {g_f0 g_f1 g_r0 g_r1 g_r2 g_r3 g_r4 g_r5} {
        if {$cell ni $cells} {
            lappend problems "$cell is not on the chain of g_f0"
        }
    }
    foreach falling {g_f0 g_f1} {
        foreach rising {g_r0 g_r1 g_r2 g_r3 g_r4 g_r5} {
            if {[lsearch $cells $falling] > [lsearch $cells $rising]} {
                lappend problems "$falling follows $rising"
            }
        }
    }
    set problems
} -result {}

test unit_mixed_edge_gate_chains_pass_checks {the mixed-edge gate case passes every chain check} -body {
    ::test::stitch_case mixed_gate mixed_gate
    ::test::stitch_problems [::test::spec mixed_gate] $::test::before
} -result {}

test unit_segment_pattern_in_index_order {a pattern segment is chained in ascending order of the last index} -body {
    ::test::stitch_case segments segments
    set chain [::test::chain_of {u_sr.q_reg\[0\]$_DFF_PN0_} [::test::traced [::test::spec segments]]]
    set cells [::test::chain_cells $chain]
    set first [lsearch -exact $cells {u_sr.q_reg\[0\]$_DFF_PN0_}]
    lmap cell [lrange $cells $first [expr {$first + 11}]] {::test::last_index $cell}
} -result {0 1 2 3 4 5 6 7 8 9 10 11}

test unit_segment_in_stated_order {a segment of names is chained in the stated order, not by name} -body {
    ::test::stitch_case segments segments
    set cells [::test::chain_cells [::test::chain_of u_ctl.a [::test::traced [::test::spec segments]]]]
    set first [lsearch -exact $cells u_ctl.c]
    lrange $cells $first [expr {$first + 2}]
} -result {u_ctl.c u_ctl.b u_ctl.a}

test unit_segment_model_order {the model lists each segment's cells in order} -body {
    ::test::stitch_case segments segments
    list [::test::model_names $::escan::model::segment(control)] \
        [lmap cell [::test::model_names $::escan::model::segment(status)] {::test::last_index $cell}]
} -result {{u_ctl.c u_ctl.b u_ctl.a} {0 1 2 3 4 5 6 7 8 9 10 11}}

test unit_segment_chains_pass_checks {the segment case passes every chain check} -body {
    ::test::stitch_case segments segments
    ::test::stitch_problems [::test::spec segments] $::test::before
} -result {}

test unit_segment_joins_two_gating_groups {two gating groups that a segment links make one unit} -body {
    ::test::stitch_case merge merge
    ::test::model_unit_of q2
} -result {p0 p1 p2 q0 q1 q2}

test unit_joined_groups_on_one_chain {the joined unit is chained whole with its segment in order} -body {
    ::test::stitch_case merge merge
    set cells [::test::chain_cells [::test::chain_of p0 [::test::traced [::test::spec merge]]]]
    set problems [::test::stitch_problems [::test::spec merge] $::test::before]
    foreach cell {p0 p1 p2 q0 q1 q2} {
        if {$cell ni $cells} {
            lappend problems "$cell is not on the chain of p0"
        }
    }
    set problems
} -result {}

test unit_model_runs_of_joined_unit {the joined unit's fixed run is the segment} -body {
    ::test::stitch_case merge merge
    set id [::test::model_id p2]
    for {set unit 0} {$unit < $::escan::model::units} {incr unit} {
        if {$id in $::escan::model::unit($unit,cells)} {
            return [lmap run $::escan::model::unit($unit,runs) {::test::model_names $run}]
        }
    }
    return "p2 is in no unit"
} -result {{p2 q0}}

test unit_segment_inside_a_gating_group {a segment inside a gating group makes one unit with the segment as its fixed run} -body {
    ::test::case_open line
    set before [::test::db_dump]
    set spec [::test::spec_text "[::test::read_file [::test::spec line]]segment mix d2 d0\n"]
    ::test::stitch $spec
    set cells [::test::chain_cells [::test::chain_of d0 [::test::traced $spec]]]
    set at [lsearch -exact $cells d2]
    list [::test::model_unit_of d0] [lrange $cells $at [expr {$at + 1}]] \
        [lsort -integer [::test::chain_lengths $spec]] [::test::stitch_problems $spec $before]
} -result {{d0 d1 d2} {d2 d0} {6 6} {}}

test unit_pattern_puts_unindexed_names_last {a pattern's matches without a bracketed index follow the indexed ones in name order} -body {
    ::test::case_open segments
    set spec [::test::spec_text [join {
        "chains 2" "max_length 15" "scan_ports scan_in scan_out" "scan_enable scan_en" "segment all u_*"
    } \n]\n]
    ::test::stitch $spec
    set names [::test::model_names $::escan::model::segment(all)]
    list [lmap name [lrange $names 0 11] {::test::last_index $name}] [lrange $names 12 end]
} -result {{0 1 2 3 4 5 6 7 8 9 10 11} {u_ctl.a u_ctl.b u_ctl.c}}

::test::finish
