# Repair after global routing

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# The case's own limits, from its SDC
set cap_limit 0.05
set slew_limit 0.4

# Open the long-net case, placed, and global-route it unless told not to.
# A wall splits the die across all routing layers if asked, so that every
# global route that crosses it overflows.
proc open_case {route {wall 0} {sdc post_global_route.sdc}} {
    set_thread_count 1
    ::test::case_open post_global_route
    define_corners slow fast
    foreach path [::test::slow_libs] {
        read_liberty -corner slow $path
    }
    foreach path [::test::fast_libs] {
        read_liberty -corner fast $path
    }
    set ::env(PLATFORM_DIR) [::test::platform]
    source [file join $::test::root flow layer_rc.tcl]
    read_sdc [file join $::test::cases $sdc]
    source [file join $::env(PLATFORM_DIR) make_tracks.tcl]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    if {$wall} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        foreach name {Metal2 Metal3 Metal4 Metal5} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
                [$die xMin] [expr {195 * $dbu}] [$die xMax] [expr {205 * $dbu}]
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } elseif {$route} {
        global_route
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    # Take the router's settings for the hook
    set ::env(POST_GRT_DESIGN_MARGIN) 35
    set ::env(HOLD_SLACK_MARGIN) 0.05
    set ::env(POST_GRT_SETUP_MARGIN) 0.4
}

# Source the hook, or a copy of it, keeping the lines it prints about violations
proc run_hook {{path ""}} {
    if {$path eq ""} {
        set path [file join $::test::root flow post_global_route.tcl]
    }
    set ::hook_lines {}
    rename ::puts ::test_puts
    proc ::puts {args} {
        if {[string match post_global_route:* [lindex $args end]]} {
            lappend ::hook_lines [lindex $args end]
        }
        ::test_puts {*}$args
    }
    set code [catch {uplevel #0 [list source $path]} message]
    rename ::puts {}
    rename ::test_puts ::puts
    return [list $code $message]
}

# Violation counts that the hook printed for one label
proc hook_counts {label} {
    foreach line $::hook_lines {
        if {[regexp "^post_global_route: $label: (\\d+) slew, (\\d+) capacitance violations$" $line -> slew cap]} {
            return [list $slew $cap]
        }
    }
    error "the hook printed no '$label' counts"
}

# Slew and capacitance of every checked pin, read from the timer's report
# with the limits lowered until every pin is listed
proc pin_loads {} {
    set_max_capacitance 1e-6 [current_design]
    set_max_transition 1e-6 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 5
    set text [sta::redirect_string_end]
    set_max_capacitance $::cap_limit [current_design]
    set_max_transition $::slew_limit [current_design]
    set values [dict create slew {} capacitance {}]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] -> section]} {
            continue
        }
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin value]} {
            if {$section eq ""} {
                error "pin line before any section: $line"
            }
            dict lappend values $section [list $pin $value]
        }
    }
    if {[llength [dict get $values slew]] == 0 || [llength [dict get $values capacitance]] == 0} {
        error "the timer's report listed no pin:\n$text"
    }
    return $values
}

# Pins over the case's limits, as {kind pin value}
proc pins_over_limits {} {
    set values [pin_loads]
    set over {}
    foreach {kind limit} [list slew $::slew_limit capacitance $::cap_limit] {
        foreach entry [dict get $values $kind] {
            if {[lindex $entry 1] > $limit} {
                lappend over [list $kind {*}$entry]
            }
        }
    }
    return $over
}

# Worst pin of a kind as a fraction of the case's limit
proc worst_fraction {values kind limit} {
    set worst {"" 0.0}
    foreach entry [dict get $values $kind] {
        if {[lindex $entry 1] / $limit > [lindex $worst 1]} {
            set worst [list [lindex $entry 0] [expr {[lindex $entry 1] / $limit}]]
        }
    }
    return $worst
}

# Worst slack of the min (hold) or max (setup) checks
proc worst_slack {min_max} {
    sta::redirect_string_begin
    report_worst_slack -$min_max -digits 4
    set text [sta::redirect_string_end]
    if {![regexp "worst slack $min_max (\\S+)" $text -> slack]} {
        error "no worst $min_max slack in: $text"
    }
    return $slack
}

# Keep the master of every instance, for a copy of the hook to call
proc record_masters {} {
    set ::recorded_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::recorded_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Loads of the net that an output pin drives whose master differs from the
# recorded one, as {instance recorded master}
proc resized_loads {pin} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        error "no instance for pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    set resized {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set name [$load getName]
        set master [[$load getMaster] getName]
        if {[dict exists $::recorded_masters $name] && [dict get $::recorded_masters $name] ne $master} {
            lappend resized [list $name [dict get $::recorded_masters $name] $master]
        }
    }
    return $resized
}

# Signal nets with two or more pins and no global route
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            lappend names [$net getName]
        }
    }
    return $names
}

test post_global_route_repairs_reported {the hook reports the case's slew and capacitance violations as fixed, the timer finds none left, hold is met and every net keeps a global route} -body {
    open_case 1
    set hold_before [worst_slack min]
    ::test::expect {$hold_before < 0} "the case meets hold before the hook ($hold_before ns)"
    lassign [run_hook] code message
    ::test::expect {$code == 0} "the hook failed: $message"
    lassign [hook_counts before] slew_before cap_before
    lassign [hook_counts after] slew_after cap_after
    ::test::expect {$slew_before > 0 && $cap_before > 0} "the case had $slew_before slew and $cap_before capacitance violations"

    # Count again from a fresh estimate of the final routes
    estimate_parasitics -global_routing
    set over [pins_over_limits]
    set hold_after [worst_slack min]
    set unrouted [unrouted_nets]
    puts "hook: $slew_before slew and $cap_before capacitance violations before, $slew_after and $cap_after after;\
        over the limits: $over; worst hold slack $hold_before ns, then $hold_after ns; unrouted: $unrouted"
    list $slew_after $cap_after $over [expr {$hold_after >= 0}] $unrouted
} -result {0 0 {} 1 {}}

test post_global_route_keeps_margin {after the hook every pin's slew and capacitance stays 35% under the case's limits in the final global-route estimate} -body {
    open_case 1
    lassign [run_hook] code message
    ::test::expect {$code == 0} "the hook failed: $message"
    estimate_parasitics -global_routing
    set values [pin_loads]
    lassign [worst_fraction $values slew $::slew_limit] slew_pin slew_fraction
    lassign [worst_fraction $values capacitance $::cap_limit] cap_pin cap_fraction
    puts [format "worst slew %s at %.1f%% of the limit, worst capacitance %s at %.1f%%" \
        $slew_pin [expr {100 * $slew_fraction}] $cap_pin [expr {100 * $cap_fraction}]]
    list [expr {$slew_fraction <= 0.65}] [expr {$cap_fraction <= 0.65}]
} -result {1 1}

test post_global_route_fails_without_routes {the hook stops with the parasitics error and adds nothing when the session has no global routes} -body {
    open_case 0
    set instances [llength [[ord::get_db_block] getInsts]]
    lassign [run_hook] code message
    puts "hook without global routes: code $code, $message"
    list $code [string match *EST-0005* $message] \
        [expr {[llength [[ord::get_db_block] getInsts]] - $instances}] $::hook_lines
} -result {1 1 0 {}}

test post_global_route_congested_completes {the hook completes on a case whose global route overflows, and its reroutes keep a global route on every net} -body {
    open_case 1 1
    lassign [run_hook] code message
    puts "hook on the congested case: code $code, $message"
    list $code [unrouted_nets]
} -result {0 {}}

test post_global_route_congested_needs_allow {a copy of the hook whose reroutes do not allow congestion stops with a global routing error on a case whose global route overflows} -body {
    open_case 1 1
    set text [::test::read_file [file join $::test::root flow post_global_route.tcl]]
    set count [regsub -all { -allow_congestion} $text "" copy]
    ::test::expect {$count == 1} "the hook allows congestion in $count places, not in its one reroute"
    lassign [run_hook [::test::write_file post_global_route_strict.tcl $copy]] code message
    puts "strict copy on the congested case: code $code, $message"
    list $code [regexp {^GRT-\d+$} $message]
} -result {1 1}

# At 2.7 ns the recovery paths from rst_n fall inside the setup margin, and
# the setup repair upsizes the reset repeaters that design repair built from
# sg13g2_buf_2 to sg13g2_buf_16. Each upsized input adds 13.5 fF to the net of
# the repeater before it, which design repair had left at 33 to 35 fF, and
# four of those nets end at 51 to 53 fF against the 50 fF limit.
test post_global_route_repairs_after_setup {on a case whose setup repair leaves capacitance violations, the hook reports none at its end and the timer finds no pin over the limits} -body {
    open_case 1 0 post_global_route_setup.sdc
    lassign [run_hook] code message
    ::test::expect {$code == 0} "the hook failed: $message"
    lassign [hook_counts after] slew_after cap_after

    # Count again from a fresh estimate of the final routes
    estimate_parasitics -global_routing
    set over [pins_over_limits]
    puts "hook at a 2.7 ns clock: $slew_after slew and $cap_after capacitance violations after;\
        over the limits: $over; worst setup slack [worst_slack max] ns"
    list $slew_after $cap_after $over
} -result {0 0 {}}

test post_global_route_setup_repair_leaves_violations {a copy of the hook without the repair after its setup repair ends with capacitance violations on that case, on nets that met the limits before the setup repair and drive a load that it resized} -body {
    open_case 1 0 post_global_route_setup.sdc

    # Cut the closing repair and its reroute, and count before the setup repair
    set text [::test::read_file [file join $::test::root flow post_global_route.tcl]]
    set count [regsub {(-skip_buffer_removal -verbose\npost_grt_reroute\n)repair_design [^\n]*\npost_grt_reroute\n} \
        $text {\1} copy]
    ::test::expect {$count == 1} "the hook has no repair_design and reroute right after its setup repair's reroute"
    set count [regsub {\nrepair_timing -setup_margin} $copy \
        "\nrecord_masters\npost_grt_violations {before setup}\nrepair_timing -setup_margin" copy]
    ::test::expect {$count == 1} "the hook's setup repair was not found"
    lassign [run_hook [::test::write_file post_global_route_without_closing_repair.tcl $copy]] code message
    ::test::expect {$code == 0} "the copy failed: $message"
    lassign [hook_counts "before setup"] slew_before cap_before
    lassign [hook_counts after] slew_after cap_after

    # Find what the setup repair resized behind each pin left over the limits
    estimate_parasitics -global_routing
    set over [pins_over_limits]
    set unexplained {}
    foreach entry $over {
        lassign $entry kind pin value
        set resized [resized_loads $pin]
        puts "over the $kind limit: $pin at $value, loads resized by the setup repair: $resized"
        if {[llength $resized] == 0} {
            lappend unexplained $pin
        }
    }
    puts "copy without the closing repair: $slew_before slew and $cap_before capacitance violations before\
        the setup repair, $slew_after and $cap_after after; [llength $over] pins over the limits"
    list $slew_before $cap_before [expr {$slew_after + $cap_after > 0}] [expr {[llength $over] > 0}] $unexplained
} -result {0 0 1 1 {}}

::test::finish
