# Fixed link into a scan-out port

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

namespace eval ::port_fixed {
    variable ports {scan_out[0] scan_out[1]}
}

# Stitch the case, then trade the place of each chain's last cell with that
# of its second cell, as a tree builder might move them. The last cell now
# stands far from its scan-out port and the second cell right beside it.
# Returns each port with its last cell.
proc ::port_fixed::stitch_and_move {} {
    variable ports
    ::test::stitch_case port_fixed port_fixed
    set ends [dict create]
    foreach chain [::test::traced [::test::spec port_fixed]] {
        set cells [::test::chain_cells $chain]
        ::test::expect {[llength $cells] == 5 && [dict get $chain out] in $ports} \
            "the stitched chain from [dict get $chain in] ends at [dict get $chain out] after $cells"
        set last [::test::inst [lindex $cells end]]
        set second [::test::inst [lindex $cells 1]]
        set place [$last getLocation]
        $last setLocation {*}[$second getLocation]
        $second setLocation {*}$place
        puts "[lindex $cells end] moved away from [dict get $chain out], [lindex $cells 1] moved beside it"
        dict set ends [dict get $chain out] [lindex $cells end]
    }
    return $ends
}

proc ::port_fixed::reorder {} {
    return [::test::escan_ok reorder -spec [::test::spec port_fixed] \
                -scandef [::test::out_file stitch.scandef] \
                -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
                -func_sdc [file join $::test::cases single_clock.func.sdc] \
                -shift_sdc [file join $::test::cases single_clock.shift.sdc] \
                -hold_margin 0 -out [file join $::test::work reorder]]
}

# Problems of the chains after the reorder: a trace problem, a chain that
# ends at no scan-out port or runs over the maximum length, or a scan cell
# off the chains or on two
proc ::port_fixed::chain_problems {} {
    variable ports
    set limit [dict get [::test::read_spec [::test::spec port_fixed]] max_length]
    set problems {}
    set chained {}
    foreach chain [::test::traced [::test::spec port_fixed]] {
        lappend problems {*}[dict get $chain problems]
        if {[dict get $chain out] ni $ports} {
            lappend problems "the chain from [dict get $chain in] ends at '[dict get $chain out]'"
        }
        set cells [::test::chain_cells $chain]
        if {[llength $cells] > $limit} {
            lappend problems "the chain from [dict get $chain in] holds [llength $cells] cells,\
                over the limit of $limit"
        }
        lappend chained {*}$cells
    }
    if {[lsort $chained] ne [::test::scan_cells]} {
        lappend problems "the chains hold [lsort $chained], not every scan cell once"
    }
    return $problems
}

# Last scan cell ahead of each scan-out port
proc ::port_fixed::ends {} {
    set ends [dict create]
    foreach chain [::test::traced [::test::spec port_fixed]] {
        dict set ends [dict get $chain out] [lindex [::test::chain_cells $chain] end]
    }
    return $ends
}

test reorder_port_link_free_unbuffered {a scan-out port on its last cell's own net is no fixed link, so the reorder ends each chain with the cell that now stands beside the port} -body {
    set ports $::port_fixed::ports
    set before [::port_fixed::stitch_and_move]
    foreach port $ports {
        ::test::expect {[::test::port_net $port] ne $port} \
            "port $port is on the net of its own name before any buffer"
    }
    ::port_fixed::reorder

    set problems [::port_fixed::chain_problems]
    set after [::port_fixed::ends]
    foreach port $ports {
        set last [expr {[dict exists $after $port] ? [dict get $after $port] : ""}]
        puts "last cell before $port: [dict get $before $port] before the reorder, '$last' after"
        if {$last eq [dict get $before $port]} {
            lappend problems "the reorder kept $last last before $port, so the case does not tempt it"
        }
    }
    set problems
} -result {}

test reorder_port_link_fixed_buffered {a scan-out port on the net of its own name keeps its driver, so the last cell before each buffered port stays last though another cell now stands beside the port} -body {
    set ports $::port_fixed::ports
    set before [::port_fixed::stitch_and_move]

    # Buffer each port as the flow does after stitching
    foreach path [::test::slow_libs] {
        read_liberty $path
    }
    set buffers [dict create]
    foreach port $ports index {0 1} {
        insert_buffer -net [::test::port_net $port] -load_pins [get_ports $port] \
            -buffer_cell sg13g2_buf_1 -buffer_name scan_port_buffer_$index
        set buffer [lindex [::test::net_drivers [::test::port_net $port]] 0 0]
        ::test::expect {[::test::port_net $port] eq $port} \
            "the port buffer's output net is [::test::port_net $port], not named after the port"
        ::test::expect {[::test::master_of $buffer] eq "sg13g2_buf_1"} \
            "port $port is driven by $buffer, not by the port buffer"
        dict set buffers $port $buffer

        # Stand the buffer beside the far cell. The reorder prices the link
        # into the port from the buffer's output, so a buffer left at the
        # port would make the far cell look like the cheapest end.
        set last [::test::inst [dict get $before $port]]
        lassign [$last getLocation] x y
        set width [[$last getMaster] getWidth]
        [::test::inst $buffer] setLocation [expr {$x + $width + 960}] $y
        [::test::inst $buffer] setPlacementStatus PLACED
    }

    # Reorder and see that it changed links
    set outcome [::port_fixed::reorder]
    set links [dict get $outcome result links]
    ::test::expect {$links > 0} "the reorder changed no link, so it was not tempted"
    puts "the reorder changed $links links"

    set problems [::port_fixed::chain_problems]
    set after [::port_fixed::ends]
    foreach port $ports {
        set last [expr {[dict exists $after $port] ? [dict get $after $port] : ""}]
        puts "last cell before $port: [dict get $before $port] before the reorder, '$last' after"
        if {$last ne [dict get $before $port]} {
            lappend problems "the last cell before $port is '$last', not [dict get $before $port]"
        }
        if {[::test::port_net $port] ne $port} {
            lappend problems "port $port is on net [::test::port_net $port]"
        } elseif {[::test::net_drivers $port] ne [list [list [dict get $buffers $port] X]]} {
            lappend problems "net $port is driven by [::test::net_drivers $port],\
                not by [dict get $buffers $port]"
        }
    }
    set problems
} -result {}

::test::finish
