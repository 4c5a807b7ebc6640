# Check with timing in a session that has its own constraints

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc check_options {out} {
    list -spec [::test::spec skew] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -shift_sdc [file join $::test::cases single_clock.shift.sdc] -out $out
}

# The session's constraints as write_sdc gives them, less its comment lines
proc constraints {name} {
    set path [file join $::test::work $name.sdc]
    write_sdc $path
    set lines {}
    foreach line [split [::test::read_file $path] \n] {
        if {![string match #* $line]} {
            lappend lines $line
        }
    }
    return $lines
}

proc clock_names {} {
    lsort [lmap clock [all_clocks] {get_name $clock}]
}

# Hold endpoints and verdict of a check run from its JSON report
proc timing_result {outcome out} {
    package require json
    if {[dict get $outcome code] != 0} {
        return [list error [dict get $outcome result]]
    }
    set json [json::json2dict [::test::read_file [file join $out check.json]]]
    set hold [lsort [lmap item [dict get $json hold] {
        list [dict get $item corner] [dict get $item endpoint] [dict get $item slack_ns] [dict get $item class]
    }]]
    return [list pass [dict get [dict get $outcome result] pass] hold $hold]
}

# Stitch the skew case and time its check in a fresh session
proc reference_result {} {
    ::test::stitch_case skew skew
    set stitched [::test::save_db stitched.odb]
    set out [file join $::test::work reference]
    set script [list proc timing_result {outcome out} [info body timing_result]]
    append script "\ntiming_result \[::test::escan_run check [check_options $out]\] [list $out]"
    set reference [::test::child reference $stitched $script]
    set late [lsearch -all -inline -glob [dict get $reference hold] {* g0/SCD * scan_link}]
    if {[dict get $reference pass] != 0 || [llength $late] == 0} {
        error "the fresh session's check did not fail on the late link into g0: $reference"
    }
    puts "fresh session: [llength [dict get $reference hold]] hold endpoints below zero"
    return $reference
}

test check_session_with_functional_clocks {check with timing in a session timed in the functional mode keeps the session's constraints and either times the shift mode as a fresh session does or stops with an input error} -body {
    set reference [reference_result]

    # Time the session in the functional mode, as the flow does
    define_corners slow fast
    foreach path [::test::slow_libs] {
        read_liberty -corner slow $path
    }
    foreach path [::test::fast_libs] {
        read_liberty -corner fast $path
    }
    read_sdc [file join $::test::cases single_clock.func.sdc]
    set clocks [clock_names]
    set before [constraints before]

    set out [file join $::test::work check]
    set outcome [::test::escan_run check {*}[check_options $out]]
    set problems {}
    if {[clock_names] ne $clocks} {
        lappend problems "session clocks went from {$clocks} to {[clock_names]}"
    }
    set difference [::test::dump_diff $before [constraints after]]
    if {[llength $difference]} {
        lappend problems "session constraints changed in [llength $difference] lines: [lrange $difference 0 4]"
    }
    if {[dict get $outcome code] == 1} {
        puts "check stopped: [dict get $outcome result]"
        if {![string match {ESCAN INPUT *} [dict get $outcome errorcode]]
            || ![string match "escan:*" [dict get $outcome result]]} {
            lappend problems "check failed without an input error: [dict get $outcome result]\
                ([dict get $outcome errorcode])"
        }
    } else {
        puts "check ran in the session"
        set result [timing_result $outcome $out]
        if {$result ne $reference} {
            lappend problems "check in the session gave $result, a fresh session $reference"
        }
    }
    set problems
} -result {}

test check_session_twice {check with timing run twice in one session gives the same result both times and leaves the session without clocks} -body {
    set reference [reference_result]
    set problems {}
    foreach run {1 2} {
        set out [file join $::test::work check$run]
        set result [timing_result [::test::escan_run check {*}[check_options $out]] $out]
        if {$result ne $reference} {
            lappend problems "run $run gave $result, a fresh session $reference"
        }
        if {[llength [all_clocks]] > 0} {
            lappend problems "run $run left the session with clocks {[clock_names]}"
        }
    }
    set problems
} -result {}

test check_session_without_out {check with timing and no -out times the shift mode in a temporary folder, removes it and leaves the session without clocks} -body {
    set reference [reference_result]
    set outcome [::test::escan_run check {*}[lrange [check_options unused] 0 end-2]]
    set problems {}
    if {[dict get $outcome code] != 0} {
        lappend problems "check gave error [dict get $outcome result]"
    } elseif {[dict get [dict get $outcome result] pass] != [dict get $reference pass]} {
        lappend problems "check gave pass [dict get [dict get $outcome result] pass], a fresh session\
            [dict get $reference pass]"
    }
    if {[llength [all_clocks]] > 0} {
        lappend problems "check left the session with clocks {[clock_names]}"
    }
    set base [expr {[info exists ::env(TMPDIR)] && [file isdirectory $::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set left [glob -nocomplain -directory $base escan_check_[pid]_*]
    if {[llength $left]} {
        lappend problems "check left its timing folder $left"
    }
    set problems
} -result {}

::test::finish
