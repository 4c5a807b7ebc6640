# Link cost

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Compare the report's cost and pin-to-pin totals with the test's own figures,
# allowing 0.5 um a link for differences in pin centres
proc cost_problems {case spec} {
    ::test::case_open $case
    set inputs [::test::cost_inputs [::test::spec $spec]]
    ::test::stitch [::test::spec $spec]
    set expected [::test::chain_costs $inputs [::test::traced [::test::spec $spec]]]
    set problems {}
    foreach chain [dict get [::test::report_json] chains] {
        set row [lsearch -exact -inline -index 0 $expected [dict get $chain scan_in]]
        if {$row eq ""} {
            lappend problems "report chain [dict get $chain name] starts at unknown port [dict get $chain scan_in]"
            continue
        }
        lassign $row port cost manhattan links
        set tolerance [expr {0.5 * $links}]
        if {abs([dict get $chain cost_um] - $cost) > $tolerance} {
            lappend problems "chain from $port costs [dict get $chain cost_um] um, the rule gives [format %.2f $cost] um"
        }
        if {abs([dict get $chain manhattan_um] - $manhattan) > $tolerance} {
            lappend problems "chain from $port is [dict get $chain manhattan_um] um pin to pin, the rule gives [format %.2f $manhattan] um"
        }
    }
    return $problems
}

test cost_prefers_the_pin_on_the_route {after u_a, u_b on u_a's route is taken before u_c, which is nearer pin to pin} -body {
    ::test::stitch_case cost cost
    ::test::chain_cells [lindex [::test::traced [::test::spec cost]] 0]
} -result {u_a u_b u_c}

test cost_case_orders_differ_by_rule {the case's figures favour u_a u_b u_c by the link cost and u_a u_c u_b pin to pin} -body {
    ::test::case_open cost
    set inputs [::test::cost_inputs [::test::spec cost]]
    set figures {}
    foreach order {{u_a u_b u_c} {u_a u_c u_b}} {
        set elements [lmap cell $order {list cell $cell}]
        lappend figures [lrange [lindex [::test::chain_costs $inputs \
            [list [dict create in scan_in out scan_out elements $elements]]] 0] 1 2]
    }
    lassign $figures route other
    list [expr {[lindex $route 0] < [lindex $other 0] - 10}] [expr {[lindex $route 1] > [lindex $other 1] + 10}]
} -result {1 1}

test cost_report_follows_the_rule {the report's cost and pin-to-pin totals match the rule on the route case} -body {
    cost_problems cost cost
} -result {}

test cost_report_follows_the_rule_on_two_chains {the report's totals match the rule on the eight-flop case} -body {
    cost_problems small small
} -result {}

test cost_latch_adds_twenty {a link through a lockup latch costs 20 um more} -body {
    cost_problems lockup_names lockup_names
} -result {}

test cost_totals_sum_the_chains {the report's cost totals are the sums over the chains} -body {
    ::test::stitch_case grid grid
    set json [::test::report_json]
    set cost 0.0
    set manhattan 0.0
    foreach chain [dict get $json chains] {
        set cost [expr {$cost + [dict get $chain cost_um]}]
        set manhattan [expr {$manhattan + [dict get $chain manhattan_um]}]
    }
    list [expr {abs($cost - [dict get $json totals cost_um]) < 0.1}] \
        [expr {abs($manhattan - [dict get $json totals manhattan_um]) < 0.1}]
} -result {1 1}

::test::finish
