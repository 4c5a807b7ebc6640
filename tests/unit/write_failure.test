# Failures while writing the results

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Stitch the small case while one result fails to write
proc stitch_with_broken_write {name kind} {
    ::test::case_open small
    set before [::test::db_dump]
    ::test::break_result_write [file join $::test::work out] $name $kind
    set outcome [::test::escan_run stitch {*}[::test::stitch_options [::test::spec small]]]
    ::test::write_failure_problems $before $outcome
}

# Reorder the skew case, which gains hold cells, while one result fails to write
proc reorder_with_broken_write {name kind} {
    ::test::stitch_case skew skew
    set out [file join $::test::work reorder]
    set before [::test::db_dump]
    ::test::break_result_write $out $name $kind
    set outcome [::test::escan_run reorder -spec [::test::spec skew] \
        -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases single_clock.func.sdc] \
        -shift_sdc [file join $::test::cases single_clock.shift.sdc] -out $out]
    ::test::write_failure_problems $before $outcome
}

test write_failure_stitch_out_folder_removed {stitch whose -out folder is gone when the SCANDEF is written fails clearly and leaves the database as it was} -body {
    stitch_with_broken_write stitch.scandef folder
} -result {}

test write_failure_stitch_scandef_path {stitch whose SCANDEF path cannot be opened fails clearly and leaves the database as it was} -body {
    stitch_with_broken_write stitch.scandef path
} -result {}

test write_failure_stitch_json_path {stitch whose JSON report cannot be opened fails clearly and leaves the database as it was} -body {
    stitch_with_broken_write stitch.json path
} -result {}

test write_failure_reorder_out_folder_removed {reorder whose -out folder is gone when the SCANDEF is written fails clearly and leaves the database as it was} -body {
    reorder_with_broken_write reorder.scandef folder
} -result {}

test write_failure_reorder_scandef_path {reorder whose SCANDEF path cannot be opened fails clearly and leaves the database as it was} -body {
    reorder_with_broken_write reorder.scandef path
} -result {}

test write_failure_reorder_json_path {reorder whose JSON report cannot be opened fails clearly and leaves the database as it was} -body {
    reorder_with_broken_write reorder.json path
} -result {}

::test::finish
