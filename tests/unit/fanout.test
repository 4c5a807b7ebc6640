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

# Pins of every net, to find the nets that an edit changed
proc net_pins {} {
    set pins {}
    foreach net [[::test::block] getNets] {
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Scan cell whose scan-data pin is on a net
proc scan_load {net} {
    foreach load [::test::net_loads $net] {
        if {[lindex $load 1] eq "SCD"} {
            return [lindex $load 0]
        }
    }
    return ""
}

proc swap_places {a b} {
    set first [::test::inst $a]
    set second [::test::inst $b]
    set place [$first getLocation]
    $first setLocation {*}[$second getLocation]
    $second setLocation {*}$place
}

# Reorder moves a scan-data pin onto the net that drove the old successor's
# scan-data pin, so a full Q net keeps its eight loads. The scan load is put
# behind u_split by hand, because repair_design on this case buffers the
# functional loads instead and leaves u_hub_q with two. The test once
# flagged clk, rst_n and scan_en, which drive all nine flops from their
# ports and which reorder never touches, so only the nets that reorder
# changes are judged.
test fanout_reorder_adds_no_load {reorder gives the hub a new successor without adding a load to its full Q net or to any net it changes} -body {
    ::test::case_open fanout
    ::test::stitch [::test::spec fanout]

    # Move the scan load behind the buffer, as a repair would
    set successor [scan_load u_hub_q]
    if {$successor eq ""} {
        error "stitch gave u_hub no successor on u_hub_q"
    }
    set iterm [::test::iterm $successor SCD]
    $iterm disconnect
    $iterm connect [[::test::block] findNet u_split_q]
    set full [llength [::test::net_loads u_hub_q]]
    puts "u_hub_q drives $full loads, and $successor takes its scan data from u_split_q"
    if {$full != 8} {
        error "u_hub_q drives $full loads, not 8"
    }

    # Swap the successor with the farthest flop of the row, as the tree
    # builder's legalisation might move them, so reorder changes the link
    lassign [[::test::inst $successor] getLocation] x y
    set far ""
    set distance 0
    foreach cell [::test::scan_cells] {
        lassign [[::test::inst $cell] getLocation] cx cy
        if {$cell ne "u_hub" && $cy == $y && abs($cx - $x) > $distance} {
            set far $cell
            set distance [expr {abs($cx - $x)}]
        }
    }
    swap_places $successor $far
    puts "swapped $successor with $far"

    set before [net_pins]
    set counts [load_counts]
    set outcome [::test::escan_ok reorder -spec [::test::spec fanout] \
        -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases fanout.func.sdc] \
        -shift_sdc [file join $::test::cases fanout.shift.sdc] -out [file join $::test::work reorder]]
    set after [net_pins]

    # The hub must have a new successor, or the limit was never at stake
    set problems {}
    set next [scan_load u_split_q]
    if {$next eq ""} {
        set next [scan_load u_hub_q]
    }
    puts "reorder changed [dict get $outcome result links] links, and u_hub now drives $next"
    if {$next eq $successor} {
        lappend problems "reorder kept $successor after u_hub, so the full net was never at stake"
    }

    # Judge every net that reorder changed
    set changed 0
    dict for {net pins} $after {
        set old [expr {[dict exists $before $net] ? [dict get $before $net] : {}}]
        if {$pins eq $old} {
            continue
        }
        incr changed
        set count [llength [::test::net_loads $net]]
        if {[dict exists $counts $net] && $count > [dict get $counts $net]} {
            lappend problems "net $net went from [dict get $counts $net] to $count loads"
        }
        if {$count > 8} {
            lappend problems "net $net has $count loads"
        }
    }
    puts "reorder changed $changed nets"
    set problems
} -result {}

::test::finish
