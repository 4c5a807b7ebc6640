# Scan cells

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Drop the test_cell group of one master from a copy of the fast Liberty
proc strip_test_cell {master} {
    set text [::test::read_file [lindex [::test::fast_libs] 0]]
    set start [string first "cell ($master)" $text]
    set group [string first "test_cell ()" $text $start]
    if {$start < 0 || $group < 0} {
        error "cannot find the test_cell group of $master"
    }
    set depth 0
    set index [string first "\{" $text $group]
    for {} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
    }
    return [::test::write_file fast_without_$master.lib \
                [string replace $text $group $index ""]]
}

test scan_cells_every_kit_master_is_found {the five scan masters are scan cells and the plain cells are not} -body {
    ::test::stitch_case masters masters
    lsort [::test::model_names [::test::range $::escan::model::cells]]
} -result {s_sdfbbp_1 s_sdfrbp_1 s_sdfrbp_2 s_sdfrbpq_1 s_sdfrbpq_2}

test scan_cells_pins_from_liberty {scan-data, scan-enable and scan-out pins come from the test_cell signal types} -body {
    ::test::stitch_case masters masters
    lsort -unique [lmap cell [::test::scan_cells] {
        list [::test::model_cell $cell in] [::test::model_cell $cell enable] [::test::model_cell $cell out]
    }]
} -result {{SCD SCE Q}}

test scan_cells_pin_locations {pin locations are the centres of the placed pins} -body {
    ::test::stitch_case masters masters
    set problems {}
    foreach cell [::test::scan_cells] {
        foreach field {in_xy out_xy} pin {SCD Q} {
            lassign [::test::model_cell $cell $field] x y
            lassign [::test::pin_xy $cell $pin] px py
            if {abs($x - $px) > 0.5 || abs($y - $py) > 0.5} {
                lappend problems "$cell $field is {$x $y}, the pin is at {$px $py}"
            }
        }
    }
    set problems
} -result {}

test scan_cells_all_masters_chained {every scan master is chained and the plain cells keep their connections} -body {
    ::test::stitch_case masters masters
    ::test::stitch_problems [::test::spec masters] $::test::before
} -result {}

test scan_cells_need_test_cell_in_both_corners {a master without a test_cell group in the fast corner is no scan cell} -body {
    ::test::case_open masters
    set before [::test::db_dump]
    set fast [strip_test_cell sg13g2_sdfrbp_2]
    ::test::escan_ok stitch -spec [::test::spec masters] -slow_liberty [::test::slow_libs] \
        -fast_liberty [list $fast] -out [file join $::test::work out]
    set chained [lsort [concat {*}[lmap chain [::test::traced [::test::spec masters]] {::test::chain_cells $chain}]]]
    list [::test::model_id s_sdfrbp_2] $chained [::test::net_of s_sdfrbp_2 SCD] [::test::net_of s_sdfrbp_2 SCE]
} -result {-1 {s_sdfbbp_1 s_sdfrbp_1 s_sdfrbpq_1 s_sdfrbpq_2} {} {}}

test scan_cells_tied_scan_pins_are_taken_over {scan pins tied low by synthesis are moved onto the chains} -body {
    ::test::stitch_case ties ties
    ::test::stitch_problems [::test::spec ties] $::test::before
} -result {}

test scan_cells_tied_scan_out_ports_are_driven {scan-out ports tied low by synthesis end up driven by their chains} -body {
    ::test::stitch_case ties ties
    set drivers {}
    foreach port {scan_out[0] scan_out[1]} {
        lappend drivers [lindex [::test::net_drivers [::test::port_net $port]] 0 1]
    }
    set drivers
} -result {Q Q}

::test::finish
