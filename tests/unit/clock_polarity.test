# Clock roots fed by both polarities of one clock

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Stitch must refuse the case before any edit, and name the root
proc refused {case root} {
    ::test::case_open $case
    set problems [::test::input_error * stitch {*}[::test::stitch_options [::test::spec polarity]]]
    set outcome $::test::last_outcome
    if {[dict get $outcome code] == 1 && [string first $root [dict get $outcome result]] < 0} {
        lappend problems "message does not name the root $root: [dict get $outcome result]"
    }
    return $problems
}

# The shift edge of the p flops depends on the select, so no clock key is
# right for them and the lockup table would be applied to a guess.
test clock_polarity_mux_of_clock_and_inversion {a clock mux whose inputs are one clock and its inversion is an input error, and nothing changes} -body {
    refused polarity_mux u_pol
} -result {}

test clock_polarity_gate_of_clock_and_inversion {an inverting AND-OR gate that muxes one clock and its inversion is an input error, and nothing changes} -body {
    refused polarity_gate u_pol
} -result {}

test clock_polarity_mux_of_gated_clock_and_inversion {a clock mux whose inputs are a gated clock and the inversion of that clock is an input error, and nothing changes} -body {
    refused polarity_gated u_pol
} -result {}

test clock_polarity_mux_of_same_polarity {a clock mux whose inputs are one clock and its buffered copy stitches and passes every check} -body {
    ::test::stitch_case polarity_agree polarity
    ::test::stitch_problems [::test::spec polarity] $::test::before
} -result {}

# A select in both polarities is how synthesis builds a clock mux, and is
# no reason to refuse the gate
test clock_polarity_gate_of_two_clocks {an inverting AND-OR gate that muxes two clocks by a select in both polarities stitches and passes every check} -body {
    ::test::stitch_case polarity_aoi_mux polarity
    ::test::stitch_problems [::test::spec polarity] $::test::before
} -result {}

::test::finish
