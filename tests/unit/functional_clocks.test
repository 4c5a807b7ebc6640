# Functional clock check of the flow

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
source [file join $::test::root flow functional_clocks.tcl]

# Open the two-gate case timed in its functional mode
proc open_functional {} {
    ::test::case_open two_gates
    foreach path [::test::slow_libs] {
        read_liberty $path
    }
    read_sdc [file join $::test::cases two_gates.func.sdc]
}

proc check_clocks {} {
    list [catch {scan_check_functional_clocks {clk_a clk_b}} message] $message
}

test functional_clocks_pass_on_functional_sdc {the check passes in a session that holds the functional clocks} -body {
    open_functional
    check_clocks
} -result {0 {}}

test functional_clocks_fail_after_shift_sdc {the check stops with FLW-0930 once the shift constraints are read into the session as well} -body {
    open_functional
    set before [lindex [check_clocks] 0]
    read_sdc [file join $::test::cases two_gates.shift.sdc]
    lassign [check_clocks] code message
    puts "after the shift SDC: $message"
    list $before $code [string match *FLW-0930* $message]
} -result {0 1 1}

test functional_clocks_fail_in_shift_mode {the check stops with FLW-0930 once the shift constraints are read as the current mode} -body {
    open_functional
    set before [lindex [check_clocks] 0]
    read_sdc -mode shift [file join $::test::cases two_gates.shift.sdc]
    lassign [check_clocks] code message
    puts "in the shift mode: $message"
    list $before $code [string match *FLW-0930* $message]
} -result {0 1 1}

::test::finish
