# Repair after global routing at SRAM outputs

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set hook [file join $::test::root flow post_global_route.tcl]

# The views' own limit, the share of it that repair_design picks nets at
# with the hook's margin of 35%, and the estimate that extracts at the
# views' limit on the router's long SRAM nets (64 fF / 1.47, the ratio of
# extraction to estimate measured there; comment of the hook)
set views_limit 0.064
set pick_limit [expr {$views_limit * (1 - 35 / 100.0)}]
set target [expr {$views_limit / 1.47}]

# Restate the kit's SRAM Liberty as the router's flow does, into the test's folder
proc sram_liberty {corner} {
    set source [file join [::test::platform] lib ${::sram}_$corner.lib]
    set target [file join $::test::work views ${::sram}_$corner.lib]
    puts [exec bash [file join $::test::root flow sram_liberty.sh] $source $target]
    return $target
}

# Open the case, placed and globally routed with the router's tracks,
# capacity and layers, and take the router's settings for the hook
proc open_case {{layer_rc ""}} {
    if {$layer_rc eq ""} {
        set layer_rc [file join $::test::root flow layer_rc.tcl]
    }
    set_thread_count 1
    ::test::case_open post_global_route_sram
    [[ord::get_db_block] findInst u_sram] setPlacementStatus FIRM
    define_corners slow fast
    foreach path [::test::slow_libs] {
        read_liberty -corner slow $path
    }
    read_liberty -corner slow [sram_liberty slow_1p08V_125C]
    foreach path [::test::fast_libs] {
        read_liberty -corner fast $path
    }
    read_liberty -corner fast [sram_liberty fast_1p32V_m55C]
    set ::env(PLATFORM_DIR) [::test::platform]
    source $layer_rc
    read_sdc [file join $::test::cases post_global_route_sram.sdc]
    source [file join $::test::root flow make_tracks.tcl]
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) TopMetal1
    source [file join $::test::root flow pre_global_route.tcl]
    global_route
    estimate_parasitics -global_routing

    set ::env(POST_GRT_DESIGN_MARGIN) 35
    set ::env(HOLD_SLACK_MARGIN) 0.05
    set ::env(POST_GRT_SETUP_MARGIN) 0.4
}

# Source a hook, keeping the lines that it prints
proc run_hook {path} {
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

# The flow's layer parasitics without the TopMetal1 line, as before the
# fix, written into the test's folder
proc layer_rc_without_topmetal1 {} {
    set text [::test::read_file [file join $::test::root flow layer_rc.tcl]]
    set count [regsub {\nset_layer_rc -layer TopMetal1 [^\n]*\n} $text "\n" copy]
    ::test::expect {$count == 1} "the TopMetal1 line of the layer parasitics was not found"
    return [::test::write_file layer_rc_without_topmetal1.tcl $copy]
}

# A_DOUT pins of the SRAM instances, counted from their masters
proc sram_output_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram} {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[string match A_DOUT* [$mterm getName]]} {
                    incr count
                }
            }
        }
    }
    return $count
}

# Timer's limit and load at every SRAM output that drives a load, at the
# worst corner, as {pin limit capacitance}
proc sram_output_loads {} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"
                || [llength [$net getITerms]] < 2} {
                continue
            }
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            sta::redirect_string_begin
            report_check_types -max_capacitance -net [$net getName] -verbose -digits 5
            set text [sta::redirect_string_end]
            set limit ""
            set capacitance ""
            set found 0
            foreach line [split $text \n] {
                if {[string first "Pin $pin " $line] == 0} {
                    set found 1
                } elseif {$found && [regexp {^max capacitance\s+(\S+)$} $line -> value]} {
                    set limit $value
                } elseif {$found && [regexp {^capacitance\s+(\S+)$} $line -> value]} {
                    set capacitance $value
                }
            }
            if {$limit eq "" || $capacitance eq ""} {
                error "no capacitance check of $pin in:\n$text"
            }
            lappend loads [list $pin $limit $capacitance]
        }
    }
    if {[llength $loads] == 0} {
        error "the case has no loaded SRAM output"
    }
    return $loads
}

# Pins whose load is above a limit, with the load
proc loads_over {loads limit} {
    set over {}
    foreach entry $loads {
        lassign $entry pin pin_limit capacitance
        if {$capacitance > $limit} {
            lappend over [list $pin $capacitance]
        }
    }
    return $over
}

proc print_loads {label loads} {
    foreach entry $loads {
        lassign $entry pin limit capacitance
        puts [format "%s: %s %.2f fF against a limit of %.2f fF" $label $pin \
            [expr {$capacitance * 1e3}] [expr {$limit * 1e3}]]
    }
}

# Check that every loaded output starts between the flow's limit and the views'
proc check_case_loads {loads} {
    print_loads "global route" $loads
    foreach entry $loads {
        lassign $entry pin limit capacitance
        ::test::expect {$capacitance > $::target && $capacitance < $::views_limit} \
            "case: $pin starts at $capacitance pF, outside the target and the views' limit"
    }
}

test post_global_route_sram_outputs_within_target {after the hook every loaded SRAM output's net is within the estimate that extracts at the views' limit} -body {
    open_case
    check_case_loads [sram_output_loads]
    lassign [run_hook $::hook] code message
    ::test::expect {$code == 0} "the hook failed: $message"

    # Measure again from a fresh estimate of the final routes
    estimate_parasitics -global_routing
    set loads [sram_output_loads]
    print_loads "after the hook" $loads
    loads_over $loads $::target
} -result {}

test post_global_route_sram_unpriced_topmetal1_left_over {with the platform's layer parasitics alone, which give TopMetal1 none, the hook leaves the outputs whose nets cross the macro above the target} -body {
    open_case [layer_rc_without_topmetal1]
    check_case_loads [sram_output_loads]
    lassign [run_hook $::hook] code message
    ::test::expect {$code == 0} "the hook failed: $message"
    estimate_parasitics -global_routing
    set loads [sram_output_loads]
    print_loads "after the hook, TopMetal1 unpriced" $loads
    set pins {}
    foreach entry [loads_over $loads $::target] {
        lappend pins [lindex $entry 0]
    }
    lsort $pins
} -result {{u_sram/A_DOUT[17]} {u_sram/A_DOUT[19]}}

test post_global_route_sram_limit_reaches_timer {a set_max_capacitance on the SRAM output pins, as the router's constraints write it, is the limit that the timer checks there} -body {
    open_case
    set_max_capacitance $::target [get_pins */A_DOUT*]
    set loads [sram_output_loads]
    print_loads "timer's check after the hook" $loads
    set other {}
    foreach entry $loads {
        lassign $entry pin limit capacitance
        if {abs($limit - $::target) > 1e-6} {
            lappend other [list $pin $limit]
        }
    }
    set other
} -result {}

test post_global_route_sram_repair_crossing {repair_design at the hook's margin, with the flow's layer parasitics, brings every loaded SRAM output under the share of the views' limit that it picks nets at} -body {
    open_case
    repair_design -cap_margin 35 -slew_margin 35
    estimate_parasitics -global_routing
    set loads [sram_output_loads]
    print_loads "after repair_design" $loads
    loads_over $loads $::pick_limit
} -result {}

::test::finish
