# Clean-up after stitching

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc exists {name} {
    expr {[[::test::block] findInst $name] ne "NULL"}
}

test cleanup_scan_out_ties_removed {the tie cells that held the scan-out ports low are deleted} -body {
    ::test::stitch_case small small
    list [exists tie_lo_0] [exists tie_lo_1]
} -result {0 0}

test cleanup_buffered_ties_removed {the tie cells and buffers that held buffered scan-out ports low are deleted} -body {
    ::test::stitch_case flow_like flow_like
    set left {}
    foreach index {0 1 2 3} {
        foreach name [list tie_lo_buffered_$index tie_lo_buffered_${index}_buf] {
            if {[exists $name]} {
                lappend left $name
            }
        }
    }
    set left
} -result {}

test cleanup_no_net_left_without_load {no net that stitching left without a load remains} -body {
    ::test::case_open flow_like
    set loaded {}
    foreach net [[::test::block] getNets] {
        if {[llength [::test::net_loads [$net getName]]]} {
            lappend loaded [$net getName]
        }
    }
    ::test::stitch [::test::spec flow_like]
    set left {}
    foreach net [[::test::block] getNets] {
        set name [$net getName]
        if {[llength [::test::net_loads $name]] == 0 && ($name in $loaded || [string match escan_* $name])} {
            lappend left $name
        }
    }
    set left
} -result {}

test cleanup_excluded_cell_tied_low {an excluded cell gets its open scan pins tied low by a tie cell of its own} -body {
    ::test::case_open small
    set spec [::test::spec_text "[::test::read_file [::test::spec small]]exclude f3 spare\nexclude f7 spare\n"]
    ::test::stitch $spec
    set result {}
    foreach cell {f3 f7} {
        set net [::test::net_of $cell SCD]
        set drivers [::test::net_drivers $net]
        set tie [lindex $drivers 0 0]
        lappend result [expr {[::test::net_of $cell SCE] eq $net}] [llength $drivers] \
            [regexp {^escan_tie_[0-9]+$} $tie] [::test::master_of $tie] [lsort [::test::net_loads $net]]
    }
    set result
} -result {1 1 1 sg13g2_tielo {{f3 SCD} {f3 SCE}} 1 1 1 sg13g2_tielo {{f7 SCD} {f7 SCE}}}

test cleanup_dont_touch_cell_not_tied {a dont-touch cell left off the chains gets no tie} -body {
    ::test::stitch_case dont_touch dont_touch
    list [::test::net_of dt_free SCD] [::test::net_of dt_free SCE]
} -result {{} {}}

test cleanup_empty_chain_joins_its_ports {a chain with no cells connects its scan-out port to its scan-in port's net} -body {
    ::test::case_open small
    set before [::test::db_dump]
    set spec [::test::spec_text "[::test::read_file [::test::spec small]][join [lmap index {1 2 3 4 5 6 7} {list exclude f$index}] \n]\n"]
    ::test::stitch $spec
    set chains [::test::traced $spec]
    set parsed [::scandef::read [::test::out_file stitch.scandef]]
    set read [::test::read_spec $spec]
    list [lsort [lmap chain $chains {llength [::test::chain_cells $chain]}]] \
        [::test::stitch_problems $spec $before] \
        [::test::scandef_problems $parsed [dict get $read in] [dict get $read out] 4 {}]
} -result {{0 1} {} {}}

::test::finish
