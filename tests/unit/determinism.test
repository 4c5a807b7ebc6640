# Determinism

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Stitch the saved start database in a child session and return its results
proc stitch_in_child {name start spec args} {
    ::test::child $name $start [list apply {{spec options} {
        ::test::stitch $spec {*}$options
        set json [::test::report_json]
        dict unset json runtime_s
        list [::test::db_dump] [::test::read_file [::test::out_file stitch.scandef]] \
            [dict get [::changes::read [::test::out_file stitch.changes.tcl]] primitives] $json
    }} $spec $args]
}

test determinism_same_seed_same_result {two runs with the same seed give the same netlist, SCANDEF, change list and report} -body {
    ::test::case_open grid
    set start [::test::save_db start.odb]
    set first [stitch_in_child first $start [::test::spec grid] -seed 3]
    set second [stitch_in_child second $start [::test::spec grid] -seed 3]
    lmap part {netlist scandef changes report} a $first b $second {expr {$a eq $b}}
} -result {1 1 1 1}

test determinism_default_seed_is_one {a run without -seed matches a run with -seed 1} -body {
    ::test::case_open grid
    set start [::test::save_db start.odb]
    set first [stitch_in_child first $start [::test::spec grid]]
    set second [stitch_in_child second $start [::test::spec grid] -seed 1]
    lmap part {netlist scandef changes report} a $first b $second {expr {$a eq $b}}
} -result {1 1 1 1}

test determinism_other_seed_valid {a run with another seed still passes every chain check} -body {
    ::test::stitch_case grid grid -seed 99
    ::test::stitch_problems [::test::spec grid] $::test::before
} -result {}

::test::finish
