# Repair parasitics

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Expect the table's capacitance on the layers of the case's lines, in pF/um
set repair_capacitance {
    slow {signal 2.02e-4 Metal3 2.29e-4 Metal2 1.68e-4}
    fast {signal 1.59e-4 Metal3 1.80e-4 Metal2 1.32e-4}
}

# Open the case with Liberty at two corners, layer_rc.tcl's values and a
# global route
proc open_case {slow fast} {
    set_thread_count 1
    ::test::case_open repair_parasitics
    define_corners $slow $fast
    foreach path [::test::slow_libs] {
        read_liberty -corner $slow $path
    }
    foreach path [::test::fast_libs] {
        read_liberty -corner $fast $path
    }
    set ::env(PLATFORM_DIR) [::test::platform]
    source [file join $::test::root flow layer_rc.tcl]
    source [file join $::env(PLATFORM_DIR) make_tracks.tcl]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route
    source [file join $::test::root flow repair_parasitics.tcl]
}

# Find a corner's scene
proc scene {corner} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
        error "no corner $corner in the session"
    }
    return $scene
}

# Read both lines' wire capacitance at each corner from each estimate
proc line_capacitance {corners {spef ""}} {
    set values [dict create]
    foreach estimate {placement global_routing} {
        if {$spef eq ""} {
            estimate_parasitics -$estimate
        } else {
            estimate_parasitics -$estimate -spef_file [file join $::test::work ${spef}_$estimate.spef]
        }
        foreach net {across up} {
            foreach corner $corners {
                dict set values $estimate $net $corner \
                    [[sta::find_net $net] wire_capacitance [scene $corner] max]
            }
        }
    }
    return $values
}

# Read the estimator's capacitance and resistance of a layer or the signal
# wire, in pF/um and kohm/um
proc estimator_rc {layer corner} {
    if {$layer eq "signal"} {
        set values [list [est::wire_signal_capacitance [scene $corner]] \
            [est::wire_signal_resistance [scene $corner]]]
    } else {
        set db_layer [[ord::get_db_tech] findLayer $layer]
        set values [list [est::layer_capacitance $db_layer [scene $corner]] \
            [est::layer_resistance $db_layer [scene $corner]]]
    }
    lassign $values capacitance resistance
    return [list [expr {$capacitance * 1e6}] [expr {$resistance * 1e-9}]]
}

# Collect every wire resistance of every net from the estimates' SPEF files
proc spef_resistances {name corner} {
    set values {}
    foreach estimate {placement global_routing} {
        set text [::test::read_file [file join $::test::work ${name}_${estimate}_$corner.spef]]
        set net ""
        set section ""
        foreach line [split $text \n] {
            if {[regexp {^\*D_NET (\S+)} $line -> net]} {
                continue
            }
            if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
                continue
            }
            if {$section eq "RES" && [regexp {^\d+ \S+ \S+ (\S+)$} $line -> value]} {
                dict lappend values "$estimate $net" $value
            }
        }
    }
    if {[dict size $values] == 0} {
        error "no resistance in the $name SPEF files at $corner"
    }
    return $values
}

test repair_parasitics_corner_capacitance {after the repair values, each line's wire capacitance per micron follows the table at each corner, larger at slow than at fast, in the placement and the global-route estimates} -body {
    open_case slow fast
    set before [line_capacitance {slow fast}]
    set nominal [dict create]
    foreach layer {signal Metal3 Metal2} {
        foreach corner {slow fast} {
            dict set nominal $layer $corner [lindex [estimator_rc $layer $corner] 0]
        }
    }
    escan_flow_repair_parasitics
    set after [line_capacitance {slow fast}]

    # Scale the nominal value by each line's change, which holds on a line
    # routed on one layer
    set errors {}
    foreach {estimate net layer} {placement across signal global_routing across Metal3 global_routing up Metal2} {
        foreach corner {slow fast} {
            set value [expr {[dict get $after $estimate $net $corner] / [dict get $before $estimate $net $corner] \
                * [dict get $nominal $layer $corner]}]
            set expected [dict get $::repair_capacitance $corner $layer]
            puts [format "%s %s on %s at %s: %.4g pF/um, table %.4g" $estimate $net $layer $corner $value $expected]
            if {abs($value / $expected - 1) > 0.01} {
                lappend errors "$estimate $net $corner"
            }
        }
        if {[dict get $after $estimate $net slow] <= [dict get $after $estimate $net fast]} {
            lappend errors "$estimate $net not larger at slow"
        }
    }
    set errors
} -result {}

test repair_parasitics_slew_limit {the repair slew limit is 1.5 ns, so a pin with a slew between 1.5 and 2.5 ns that met Liberty's limit becomes a violation} -body {
    open_case slow fast
    set checks {}
    foreach stage {before after} {
        if {$stage eq "after"} {
            escan_flow_repair_parasitics
        }
        estimate_parasitics -global_routing
        set limit [sta::max_slew_check_limit]
        set slew [expr {$limit - [sta::max_slew_check_slack]}]
        set count [sta::max_slew_violation_count]
        puts [format "%s the repair values: worst slew %.3f ns against %.3f ns, %d violations" $stage $slew $limit $count]
        lappend checks [expr {$slew > 1.5 && $slew < 2.5}] [format %.3f $limit] [expr {$count > 0}]
    }
    set checks
} -result {1 2.507 0 1 1.500 1}

test repair_parasitics_keeps_resistance {the repair values keep layer_rc.tcl's resistances of every layer and wire, and every estimated wire resistance} -body {
    open_case slow fast
    set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1 signal}
    set before [dict create]
    foreach layer $layers {
        foreach corner {slow fast} {
            dict set before $layer $corner [lindex [estimator_rc $layer $corner] 1]
        }
    }
    line_capacitance {slow fast} before
    escan_flow_repair_parasitics
    line_capacitance {slow fast} after

    # Compare each layer's resistance, then each net's
    set errors {}
    foreach corner {slow fast} {
        foreach layer $layers {
            set value [lindex [estimator_rc $layer $corner] 1]
            if {abs($value / [dict get $before $layer $corner] - 1) > 1e-6} {
                lappend errors "$layer at $corner: $value kohm/um"
            }
        }
        set resistances [spef_resistances before $corner]
        set changed [dict create]
        dict for {net values} [spef_resistances after $corner] {
            if {![dict exists $resistances $net]} {
                lappend errors "$net at $corner has no resistance before"
                continue
            }
            foreach value $values reference [dict get $resistances $net] {
                if {$value eq "" || $reference eq "" || abs($value / $reference - 1) > 1e-5} {
                    dict set changed $net 1
                }
            }
        }
        puts "$corner: [dict size $resistances] estimated nets, [dict size $changed] with a changed resistance"
        lappend errors {*}[lmap net [dict keys $changed] {list $net at $corner}]
    }
    set errors
} -result {}

test repair_parasitics_needs_corners {in a session with corners slow and typical the repair values stop with their error and change neither capacitance nor slew limit} -body {
    open_case slow typical
    set before [line_capacitance {slow typical}]
    set limit [sta::max_slew_check_limit]
    set code [catch {escan_flow_repair_parasitics} message]
    puts "repair values with corners slow and typical: code $code, $message"
    list $code $message [expr {[line_capacitance {slow typical}] eq $before}] \
        [expr {[sta::max_slew_check_limit] == $limit}]
} -result {1 {escan_flow_repair_parasitics: no corner named fast in this session} 1 1}

::test::finish
