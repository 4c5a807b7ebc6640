# Clock-sink repair of the flow

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
source [file join $::test::root flow clock_sinks.tcl]

# Open the clock-sink case timed as the flow times it after the tree
proc open_sinks {} {
    ::test::case_open clock_sinks
    define_corners slow fast
    foreach path [::test::slow_libs] {
        read_liberty -corner slow $path
    }
    foreach path [::test::fast_libs] {
        read_liberty -corner fast $path
    }
    set ::env(PLATFORM_DIR) [::test::platform]
    source [file join $::test::root flow layer_rc.tcl]
    read_sdc [file join $::test::cases clock_sinks.sdc]
    estimate_parasitics -placement
}

# Walk up from a net through logical buffers to the net that something
# other than a buffer drives, or that nothing drives
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} {
            return [$net getName]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [$net getName]
        }
        set net $input
    }
}

# Record each register's clock net, root and slow-corner slew
proc sinks {} {
    estimate_parasitics -placement
    set result [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        dict set result [[$iterm getInst] getName] [dict create net [$net getName] \
            root [clock_root $net] slew [get_property $pin slew_max]]
    }
    return $result
}

proc field {sinks register key} {
    dict get $sinks $register $key
}

# Manhattan distance in microns between two instances' origins
proc distance {first second} {
    set block [ord::get_db_block]
    lassign [[$block findInst $first] getLocation] x1 y1
    lassign [[$block findInst $second] getLocation] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}
}

proc load_count {net} {
    expr {[llength [[[ord::get_db_block] findNet $net] getITerms]] - 1}
}

proc net_driver {net} {
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Run the repair as the post-tree hook calls it
proc repair {args} {
    if {[llength $args] == 0} {
        set args {0.10 8 150 sg13g2_buf_4}
    }
    repair_clock_sinks {*}$args
}

test clock_sinks_move_to_nearest_leaf {a register far from its tree buffer moves to the nearest leaf of its own tree that has room, passing a nearer gated leaf and a nearer full leaf} -body {
    open_sinks
    set before [sinks]
    ::test::expect {[field $before reg_move slew] > 0.10} "reg_move reads [field $before reg_move slew] ns, under the threshold"
    ::test::expect {[distance reg_move u_gleaf] < [distance reg_move u_leaf_e]} "the gated leaf is not the nearer one"
    ::test::expect {[distance reg_move u_leaf_full] < [distance reg_move u_leaf_e]} "the full leaf is not the nearer one"
    ::test::expect {[load_count clk_full] == 8} "the full leaf has [load_count clk_full] loads"
    ::test::expect {[distance reg_move u_leaf_e] < [distance reg_move u_leaf_alt]} "the leaf with room is not the nearest one with room"
    repair
    set after [sinks]
    puts "reg_move: [field $before reg_move net] [format %.3f [field $before reg_move slew]] ns,\
        now [field $after reg_move net] [format %.3f [field $after reg_move slew]] ns"
    list [field $after reg_move net] [expr {[field $after reg_move slew] <= 0.10}]
} -result {clk_e 1}

test clock_sinks_never_cross_gate {neither a register of the port's tree nor one of the gated tree moves to a leaf of the other tree, though one stands nearest} -body {
    open_sinks
    set before [sinks]
    ::test::expect {[field $before reg_gated slew] > 0.10} "reg_gated reads [field $before reg_gated slew] ns, under the threshold"
    ::test::expect {[distance reg_gated u_leaf_w] < 150} "the port tree's west leaf is not within 150 um of reg_gated"
    ::test::expect {[field $before reg_gated root] ne [field $before w0 root]} "the case's two trees share a root"
    repair
    set after [sinks]
    set outcome {}
    foreach register {reg_move reg_gated} {
        puts "$register: [field $before $register net] under [field $before $register root],\
            now [field $after $register net] under [field $after $register root]"
        lappend outcome [expr {[field $after $register root] eq [field $before $register root]}]
    }
    lappend outcome [expr {[field $after reg_move net] ni {gclk_near gclk_corner}}]
    lappend outcome [expr {[field $after reg_gated net] ne "clk_w"}]
} -result {1 1 1 1}

test clock_sinks_buffer_without_leaf {a register with no leaf of its tree within the distance gets a buffer of its own beside it, fed from its old net} -body {
    open_sinks
    set before [sinks]
    ::test::expect {[field $before reg_alone slew] > 0.10} "reg_alone reads [field $before reg_alone slew] ns, under the threshold"
    foreach leaf {u_leaf_w u_leaf_full u_leaf_e u_leaf_alt} {
        ::test::expect {[distance reg_alone $leaf] > 150} "$leaf stands within 150 um of reg_alone"
    }
    ::test::expect {[distance reg_alone u_gleaf_corner] < 150} "no gated leaf stands near reg_alone"
    repair
    set after [sinks]
    set net [field $after reg_alone net]
    set buffer [net_driver $net]
    set input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [[$iterm getNet] getName]
        }
    }
    set gap [distance reg_alone [$buffer getName]]
    puts "reg_alone: now on $net from [$buffer getName] ([[$buffer getMaster] getName],\
        [format %.1f $gap] um away, fed from $input), [format %.3f [field $after reg_alone slew]] ns"
    set legal [expr {![catch {check_placement} message]}]
    list [[$buffer getMaster] getName] [load_count $net] $input [expr {$gap <= 20}] \
        [expr {[field $after reg_alone slew] <= 0.10}] $legal
} -result {sg13g2_buf_4 1 clk_trunk 1 1 1}

test clock_sinks_leave_pins_under_threshold {every register under the threshold keeps its clock net, and the repair adds only the buffers for pins without a leaf} -body {
    open_sinks
    set before [sinks]
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set listed [repair]
    set after [sinks]
    set changed {}
    set under 0
    dict for {register fields} $before {
        if {[dict get $fields slew] <= 0.10} {
            incr under
            if {[field $after $register net] ne [dict get $fields net]} {
                lappend changed $register
            }
        }
    }
    ::test::expect {$under >= 15} "only $under registers of the case are under the threshold"
    puts "$under registers under the threshold, $listed over it; changed: $changed"
    list $changed $listed [expr {[llength [$block getInsts]] - $instances}]
} -result {{} 3 2}

test clock_sinks_keep_clock_roots {every register keeps the root of its clock tree, and none reads over the threshold after the repair} -body {
    open_sinks
    set before [sinks]
    repair
    set after [sinks]
    set moved {}
    set over {}
    dict for {register fields} $before {
        if {![dict exists $after $register]} {
            lappend moved "$register lost its clock"
        } elseif {[field $after $register root] ne [dict get $fields root]} {
            lappend moved "$register from [dict get $fields root] to [field $after $register root]"
        }
        if {[dict exists $after $register] && [field $after $register slew] > 0.10} {
            lappend over $register
        }
    }
    puts "[dict size $before] registers; root changes: $moved; over 0.10 ns: $over"
    list [expr {[dict size $after] == [dict size $before]}] $moved $over
} -result {1 {} {}}

test clock_sinks_fanout_below_limit {a leaf with fewer loads than the limit takes the register} -body {
    open_sinks
    ::test::expect {[load_count clk_e] == 2} "the nearest leaf with room has [load_count clk_e] loads"
    repair 0.10 3 150 sg13g2_buf_4
    set net [field [sinks] reg_move net]
    puts "reg_move with a limit of 3: now on $net"
    set net
} -result {clk_e}

test clock_sinks_fanout_at_limit {a leaf with as many loads as the limit takes no register, so one with no other leaf gets a buffer} -body {
    open_sinks
    ::test::expect {[load_count clk_e] == 2 && [load_count clk_alt] == 2} "the leaves with room do not have two loads each"
    repair 0.10 2 150 sg13g2_buf_4
    set net [field [sinks] reg_move net]
    set driver [net_driver $net]
    puts "reg_move with a limit of 2: now on $net from [$driver getName] ([[$driver getMaster] getName])"
    list [expr {$net ni {clk_e clk_alt clk_full clk_trunk}}] [[$driver getMaster] getName] [load_count $net]
} -result {1 sg13g2_buf_4 1}

test clock_sinks_leaf_at_distance {a leaf exactly at the distance limit stands within it, so the register moves there} -body {
    open_sinks

    # Put reg_alone 74.4 um right of and 75.6 um above the alternative leaf, on the site grid
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findInst u_leaf_alt] getLocation] x y
    [$block findInst reg_alone] setLocation [expr {$x + round(74.4 * $dbu)}] [expr {$y + round(75.6 * $dbu)}]
    set before [sinks]
    ::test::expect {[distance reg_alone u_leaf_alt] == 150.0} "reg_alone is [distance reg_alone u_leaf_alt] um from the leaf"
    foreach leaf {u_leaf_w u_leaf_full u_leaf_e} {
        ::test::expect {[distance reg_alone $leaf] > 150} "$leaf stands within 150 um of reg_alone"
    }
    ::test::expect {[field $before reg_alone slew] > 0.10} "reg_alone reads [field $before reg_alone slew] ns, under the threshold"
    repair
    set net [field [sinks] reg_alone net]
    puts "reg_alone, 150.0 um from u_leaf_alt: now on $net"
    set net
} -result {clk_alt}

::test::finish
