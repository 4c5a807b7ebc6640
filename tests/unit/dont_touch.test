# Dont-touch cells and nets

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc excluded_reasons {} {
    set reasons {}
    foreach item [dict get [::test::report_json] excluded] {
        lappend reasons [dict get $item instance] [dict get $item reason]
    }
    return $reasons
}

# Dump lines of the given instances and nets
proc frozen_lines {dump insts nets} {
    set lines {}
    foreach line $dump {
        lassign $line kind name
        if {($kind in {inst pin} && $name in $insts) || ($kind eq "net" && $name in $nets)} {
            lappend lines $line
        }
        if {$kind eq "pin" && [lindex $line 3] in $nets} {
            lappend lines $line
        }
    }
    return [lsort $lines]
}

test dont_touch_chains_pass_checks {chains are built around the dont-touch cells and pass every check} -body {
    ::test::stitch_case dont_touch dont_touch
    ::test::stitch_problems [::test::spec dont_touch] $::test::before -excluded {dt_net dt_scd dt_sce}
} -result {}

test dont_touch_pinned_link_kept {a dont-touch cell already on a chain keeps the link that drives it} -body {
    ::test::stitch_case dont_touch dont_touch
    set cells [::test::chain_cells [::test::chain_of dt_on [::test::traced [::test::spec dont_touch]]]]
    set at [lsearch -exact $cells dt_on]
    list [lindex $cells [expr {$at - 1}]] [::test::net_of dt_on SCD]
} -result {p0 p0_q}

test dont_touch_cells_and_nets_unchanged {no pin of a dont-touch cell or net is connected or disconnected} -body {
    ::test::stitch_case dont_touch dont_touch
    set insts {dt_on dt_free u_sync}
    set nets {dt_net_q dt_zero dt_se_zero}
    ::test::dump_diff [frozen_lines $::test::before $insts $nets] \
        [frozen_lines [::test::db_dump] $insts $nets]
} -result {}

test dont_touch_free_cell_excluded {a dont-touch cell off the chains stays off with the reason dont-touch} -body {
    ::test::stitch_case dont_touch dont_touch
    set reasons [excluded_reasons]
    list [expr {[lsearch -exact $reasons dt_free] >= 0}] \
        [lindex $reasons [expr {[lsearch -exact $reasons dt_free] + 1}]]
} -result {1 dont-touch}

test dont_touch_scan_out_net_excluded {a cell whose scan-out net is dont-touch is excluded with its reason} -body {
    ::test::stitch_case dont_touch dont_touch
    set reasons [excluded_reasons]
    set chained [concat {*}[lmap chain [::test::traced [::test::spec dont_touch]] {::test::chain_cells $chain}]]
    list [expr {"dt_net" in $chained}] [lindex $reasons [expr {[lsearch -exact $reasons dt_net] + 1}]]
} -result {0 {dont-touch scan-out net}}

test dont_touch_scan_data_net_excluded {a cell whose scan-data net is dont-touch is excluded with its reason} -body {
    ::test::stitch_case dont_touch dont_touch
    set reasons [excluded_reasons]
    lindex $reasons [expr {[lsearch -exact $reasons dt_scd] + 1}]
} -result {dont-touch scan-data net}

test dont_touch_scan_enable_net_excluded {a cell whose scan-enable net is dont-touch is excluded with its reason} -body {
    ::test::stitch_case dont_touch dont_touch
    set reasons [excluded_reasons]
    lindex $reasons [expr {[lsearch -exact $reasons dt_sce] + 1}]
} -result {dont-touch scan-enable net}

test dont_touch_model_pins_links {the model pins the dont-touch cell's incoming link} -body {
    ::test::stitch_case dont_touch dont_touch
    list [::test::model_cell dt_on dont_touch] \
        [::test::model_names [list [::test::model_cell dt_on pinned_prev]]] \
        [::test::model_cell dt_on pinned_next] [::test::model_cell dt_free excluded]
} -result {1 p0 {} 1}

test dont_touch_scan_out_net_ends_its_chain {a cell whose dont-touch output net already drives the scan-out port ends that chain} -body {
    ::test::stitch_case dont_touch_end dont_touch_end
    set chain [lindex [::test::traced [::test::spec dont_touch_end]] 0]
    list [lindex [::test::chain_cells $chain] end] [llength [::test::chain_cells $chain]] \
        [::test::dump_diff [frozen_lines $::test::before {} scan_out] [frozen_lines [::test::db_dump] {} scan_out]]
} -result {dt_end 6 {}}

test dont_touch_scan_out_net_pinned_to_port {the model pins the cell on the dont-touch net to its scan-out port} -body {
    ::test::stitch_case dont_touch_end dont_touch_end
    ::test::model_cell dt_end pinned_next
} -result out:scan_out

test dont_touch_scan_out_net_chain_passes_checks {the chain that ends on the dont-touch net passes every check} -body {
    ::test::stitch_case dont_touch_end dont_touch_end
    ::test::stitch_problems [::test::spec dont_touch_end] $::test::before
} -result {}

test dont_touch_linked_to_scan_in_starts_its_chain {a dont-touch cell already driven by a scan-in port starts that chain} -body {
    ::test::stitch_case dont_touch_start dont_touch_start
    set chain [lindex [::test::traced [::test::spec dont_touch_start]] 0]
    list [lindex [::test::chain_cells $chain] 0] [::test::model_cell dt_first pinned_prev] \
        [::test::stitch_problems [::test::spec dont_touch_start] $::test::before]
} -result {dt_first in:scan_in {}}

test dont_touch_pinned_link_across_trees {a pinned link that would need a latch keeps none and is listed as a forced link} -body {
    ::test::stitch_case dont_touch_cross dont_touch_cross
    set forced 0
    foreach item [dict get [::test::report_json] open] {
        if {[dict get $item kind] eq "forced_link"
            && [string first dt_b "[dict get $item object] [dict get $item reason]"] >= 0} {
            set forced 1
        }
    }
    list [::test::net_of dt_b SCD] $forced \
        [::test::stitch_problems [::test::spec dont_touch_cross] $::test::before -forced_links {{a0 dt_b}}]
} -result {a0_q 1 {}}

::test::finish
