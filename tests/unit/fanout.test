# Fanout of scan-out nets

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc load_counts {} {
    set counts {}
    foreach net [[::test::block] getNets] {
        dict set counts [$net getName] [llength [::test::net_loads [$net getName]]]
    }
    return $counts
}

test fanout_stitch_adds_one_load_per_scan_out_net {stitch adds exactly one scan load to each scan-out net, the full one too} -body {
    ::test::case_open fanout
    set before [load_counts]
    ::test::stitch [::test::spec fanout]
    set after [load_counts]
    set problems {}
    foreach cell [::test::scan_cells] {
        set net [::test::net_of $cell Q]
        set added [expr {[dict get $after $net] - [dict get $before $net]}]
        if {$added != 1} {
            lappend problems "$cell output net $net gained $added loads"
        }
    }
    list $problems [dict get $after u_hub_q]
} -result {{} 9}

test fanout_reorder_adds_no_load {after repair has buffered the full net, reorder adds no load to any net} -body {
    ::test::case_open fanout
    ::test::stitch [::test::spec fanout]

    # Buffer the net that stitch took past the limit, as the flow does
    if {[llength [get_lib_cells -quiet */sg13g2_buf_1]] == 0} {
        read_liberty [lindex [::test::slow_libs] 0]
    }
    source [file join [::test::platform] setRC.tcl]
    read_sdc [file join $::test::cases fanout.func.sdc]
    estimate_parasitics -placement
    repair_design
    if {[llength [::test::net_loads u_hub_q]] > 8} {
        error "repair_design left u_hub_q with [llength [::test::net_loads u_hub_q]] loads"
    }

    set before [load_counts]
    ::test::escan_ok reorder -spec [::test::spec fanout] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases fanout.func.sdc] \
        -shift_sdc [file join $::test::cases fanout.shift.sdc] -out [file join $::test::work reorder]
    set problems {}
    dict for {net count} [load_counts] {
        set old [expr {[dict exists $before $net] ? [dict get $before $net] : 0}]
        if {$count > $old && $count > 1} {
            lappend problems "net $net went from $old to $count loads"
        }
        if {$count > 8} {
            lappend problems "net $net has $count loads"
        }
    }
    set problems
} -result {}

::test::finish
