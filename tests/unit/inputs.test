# Input errors

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set base {chains 2
max_length 4
scan_ports scan_in scan_out
scan_enable scan_en
}

# Stitch the small case with a changed chain specification
proc stitch_spec_error {class text} {
    ::test::case_open small
    ::test::input_error $class stitch {*}[::test::stitch_options [::test::spec_text $text]]
}

# Options

test input_option_unknown_option {an unknown option is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch {*}[::test::stitch_options [::test::spec small]] -bogus 1
} -result {}

test input_option_option_of_another_command {-scandef, which stitch does not take, is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch {*}[::test::stitch_options [::test::spec small]] \
        -scandef [file join $::test::cases prev_v2.previous.scandef]
} -result {}

test input_option_missing_spec {stitch without -spec is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch -slow_liberty [::test::slow_libs] \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work out]
} -result {}

test input_option_missing_out {stitch without -out is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch -spec [::test::spec small] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs]
} -result {}

test input_option_missing_slow_liberty {stitch without -slow_liberty is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch -spec [::test::spec small] \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work out]
} -result {}

test input_option_missing_fast_liberty {stitch without -fast_liberty is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch -spec [::test::spec small] \
        -slow_liberty [::test::slow_libs] -out [file join $::test::work out]
} -result {}

test input_option_stitch_takes_no_sdc {an SDC given to stitch is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch {*}[::test::stitch_options [::test::spec small]] \
        -shift_sdc [file join $::test::cases fanout.shift.sdc]
} -result {}

test input_option_missing_value {an option at the end without its value is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch {*}[::test::stitch_options [::test::spec small]] -seed
} -result {}

test input_option_bad_seed {a seed that is not an integer is an option error} -body {
    ::test::case_open small
    ::test::input_error option stitch {*}[::test::stitch_options [::test::spec small]] -seed abc
} -result {}

test input_option_unknown_command {an unknown escan command is an option error} -body {
    ::test::case_open small
    ::test::input_error option frobnicate -spec [::test::spec small]
} -result {}

test input_option_check_missing_scandef {check without -scandef is an option error} -body {
    ::test::case_open small
    ::test::input_error option check -spec [::test::spec small]
} -result {}

test input_option_check_missing_spec {check without -spec is an option error} -body {
    ::test::case_open small
    ::test::input_error option check -scandef [file join $::test::cases prev_v2.previous.scandef]
} -result {}

test input_option_check_one_liberty_list {check with only the slow Liberty list is an option error} -body {
    ::test::case_open small
    ::test::input_error option check -spec [::test::spec small] \
        -scandef [file join $::test::cases prev_v2.previous.scandef] -slow_liberty [::test::slow_libs]
} -result {}

test input_output_folder_not_writable {an output folder that cannot be made is an input error found before any edit} -body {
    ::test::case_open small
    set blocker [::test::write_file blocker "a file where the folder should go\n"]
    ::test::input_error * stitch -spec [::test::spec small] -slow_liberty [::test::slow_libs] \
        -fast_liberty [::test::fast_libs] -out [file join $blocker out]
} -result {}

test input_option_replay_missing_file {replay without a file is an option error} -body {
    ::test::case_open small
    ::test::input_error option replay
} -result {}

# Files

test input_file_missing_spec {a chain specification that does not exist is a file error} -body {
    ::test::case_open small
    ::test::input_error file stitch {*}[::test::stitch_options [file join $::test::work none.tcl]]
} -result {}

test input_file_spec_is_a_folder {a chain specification that cannot be read is a file error} -body {
    ::test::case_open small
    file mkdir [file join $::test::work folder.tcl]
    ::test::input_error file stitch {*}[::test::stitch_options [file join $::test::work folder.tcl]]
} -result {}

test input_file_missing_liberty {a Liberty file that does not exist is a file error} -body {
    ::test::case_open small
    ::test::input_error file stitch -spec [::test::spec small] \
        -slow_liberty [list {*}[::test::slow_libs] [file join $::test::work none.lib]] \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work out]
} -result {}

test input_file_missing_previous {a previous SCANDEF that does not exist is a file error} -body {
    ::test::case_open small
    ::test::input_error file stitch {*}[::test::stitch_options [::test::spec small]] \
        -previous [file join $::test::work none.scandef]
} -result {}

test input_file_check_missing_scandef {a SCANDEF for check that does not exist is a file error} -body {
    ::test::case_open small
    ::test::input_error file check -spec [::test::spec small] \
        -scandef [file join $::test::work none.scandef]
} -result {}

test input_file_replay_missing {a change list that does not exist is a file error} -body {
    ::test::case_open small
    ::test::input_error file replay [file join $::test::work none.changes.tcl]
} -result {}

test input_file_missing_shift_sdc {a shift SDC that does not exist is a file error} -body {
    ::test::case_open small
    ::test::input_error file check -spec [::test::spec small] \
        -scandef [file join $::test::cases prev_v2.previous.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -shift_sdc [file join $::test::work none.sdc]
} -result {}

# Chain specification

test input_spec_syntax_error {an unbalanced brace is a spec error} -body {
    stitch_spec_error spec "$base\nsegment s \{f0 f1\n"
} -result {}

test input_spec_unknown_command {an unknown command is a spec error} -body {
    stitch_spec_error spec "$base\nset_max_fanout 4\n"
} -result {}

test input_spec_exec_refused {exec in the chain specification is a spec error} -body {
    ::test::case_open small
    set marker [file join $::test::work marker]
    set problems [::test::input_error spec stitch {*}[::test::stitch_options \
        [::test::spec_text "$base\nexec touch [list $marker]\n"]]]
    lappend problems {*}[expr {[file exists $marker] ? {{exec ran}} : {}}]
} -result {}

test input_spec_set_refused {set, which the specification does not list, is a spec error} -body {
    stitch_spec_error spec "set count 2\n$base"
} -result {}

test input_spec_missing_chains {a specification without chains is a spec error} -body {
    stitch_spec_error spec [string map {"chains 2\n" ""} $base]
} -result {}

test input_spec_missing_max_length {a specification without max_length is a spec error} -body {
    stitch_spec_error spec [string map {"max_length 4\n" ""} $base]
} -result {}

test input_spec_missing_scan_ports {a specification without scan_ports is a spec error} -body {
    stitch_spec_error spec [string map {"scan_ports scan_in scan_out\n" ""} $base]
} -result {}

test input_spec_missing_scan_enable {a specification without scan_enable is a spec error} -body {
    stitch_spec_error spec [string map {"scan_enable scan_en\n" ""} $base]
} -result {}

test input_spec_zero_chains {a chain count of 0 is a spec error} -body {
    stitch_spec_error spec [string map {"chains 2" "chains 0"} $base]
} -result {}

test input_spec_chains_not_a_number {a chain count that is not an integer is a spec error} -body {
    stitch_spec_error spec [string map {"chains 2" "chains two"} $base]
} -result {}

test input_spec_zero_max_length {a maximum length of 0 is a spec error} -body {
    stitch_spec_error spec [string map {"max_length 4" "max_length 0"} $base]
} -result {}

test input_spec_port_list_of_wrong_length {a port list of three names for two chains is a spec error} -body {
    stitch_spec_error spec [string map {"scan_ports scan_in scan_out" \
        "scan_ports {scan_in\[0\] scan_in\[1\] clk} {scan_out\[0\] scan_out\[1\] rst_n}"} $base]
} -result {}

test input_spec_scan_ports_twice {scan_ports given twice is a spec error} -body {
    stitch_spec_error spec "$base\nscan_ports scan_in scan_out\n"
} -result {}

# Names

test input_name_missing_scan_in {a scan-in port that the design lacks is a name error} -body {
    stitch_spec_error name [string map {"scan_ports scan_in" "scan_ports test_in"} $base]
} -result {}

test input_name_missing_bus_bit {three chains on a two-bit scan bus is a name error} -body {
    stitch_spec_error name [string map {"chains 2" "chains 3" "max_length 4" "max_length 3"} $base]
} -result {}

test input_name_missing_scan_enable {a scan-enable port that the design lacks is a name error} -body {
    stitch_spec_error name [string map {"scan_enable scan_en" "scan_enable se"} $base]
} -result {}

test input_name_missing_test_mode {a test-mode port that the design lacks is a name error} -body {
    stitch_spec_error name "$base\ntest_mode tm\n"
} -result {}

test input_name_missing_test_clock {a test-clock port that the design lacks is a name error} -body {
    stitch_spec_error name "$base\ntest_clock tclk\n"
} -result {}

test input_name_exclude_matches_nothing {an exclusion that matches nothing is a name error} -body {
    stitch_spec_error name "$base\nexclude u_dbg.*\n"
} -result {}

test input_name_exclude_matches_no_scan_cell {an exclusion that matches only a plain flop is a name error} -body {
    stitch_spec_error name "$base\nexclude u_plain\n"
} -result {}

test input_name_segment_element_matches_nothing {a segment element that matches nothing is a name error} -body {
    stitch_spec_error name "$base\nsegment s f0 f9\n"
} -result {}

# Segments

test input_segment_non_scan_cell {a segment that names a plain flop is a segment error} -body {
    stitch_spec_error segment "$base\nsegment s f0 u_plain\n"
} -result {}

test input_segment_cell_twice {a segment that names a cell twice is a segment error} -body {
    stitch_spec_error segment "$base\nsegment s f0 f1 f0\n"
} -result {}

test input_segment_pattern_and_name_overlap {a pattern and a name that give the same cell are a segment error} -body {
    stitch_spec_error segment "$base\nsegment s f* f0\n"
} -result {}

test input_segment_excluded_cell {a segment that names an excluded cell is a segment error} -body {
    stitch_spec_error segment "$base\nexclude f1\nsegment s f0 f1\n"
} -result {}

test input_segment_shared_cell {two segments that share a cell are a segment error} -body {
    stitch_spec_error segment "$base\nsegment s1 f0 f1\nsegment s2 f1 f2\n"
} -result {}

# Liberty

test input_liberty_empty_list {an empty slow Liberty list is a liberty error} -body {
    ::test::case_open small
    ::test::input_error liberty stitch -spec [::test::spec small] -slow_liberty {} \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work out]
} -result {}

test input_liberty_does_not_parse {a Liberty file that does not parse is a liberty error} -body {
    ::test::case_open small
    set broken [::test::write_file broken.lib "library (broken) \{\n  cell (x) \{\n    area : ;\n"]
    ::test::input_error liberty stitch -spec [::test::spec small] \
        -slow_liberty [list {*}[::test::slow_libs] $broken] \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work out]
} -result {}

test input_liberty_scan_master_missing_in_fast {a fast list without the standard cells is a liberty error} -body {
    ::test::case_open small
    set sram [file join [::test::platform] lib RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]
    ::test::input_error liberty stitch -spec [::test::spec small] \
        -slow_liberty [::test::slow_libs] -fast_liberty [list $sram] -out [file join $::test::work out]
} -result {}

test input_liberty_lockup_cell_missing {a lockup master that neither corner holds is a liberty error} -body {
    stitch_spec_error liberty "$base\nlockup_cell sg13g2_nolatch_1\n"
} -result {}

test input_liberty_tie_cell_missing {a tie master that neither corner holds is a liberty error} -body {
    stitch_spec_error liberty "$base\ntie_high_cell sg13g2_notie L_HI\n"
} -result {}

# SDC

test input_sdc_does_not_read {a shift SDC with an unknown command is an sdc error} -body {
    ::test::case_open small
    ::test::stitch [::test::spec small]
    set sdc [::test::write_file bad.sdc "create_clock -name test_clk -period 20 \[get_ports clk\]\nset_bogus_constraint 1\n"]
    ::test::input_error sdc check -spec [::test::spec small] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] -shift_sdc $sdc
} -result {}

# SCANDEF

test input_scandef_does_not_parse {a SCANDEF that does not parse is a scandef error} -body {
    ::test::case_open small
    set scandef [::test::write_file bad.scandef "VERSION 5.8 ;\nSCANCHAINS 1 ;\n- chain0_0 + START\n"]
    ::test::input_error scandef check -spec [::test::spec small] -scandef $scandef
} -result {}

test input_scandef_unknown_instance {a SCANDEF for check that names a missing instance is a scandef error} -body {
    ::test::case_open small
    set scandef [::test::write_file ghost.scandef [::test::scandef_text small {
        {clk_rise {scan_in[0]} {f0 ghost} {scan_out[0]}}
    } 4]]
    ::test::input_error scandef check -spec [::test::spec small] -scandef $scandef
} -result {}

test input_scandef_previous_does_not_parse {a previous SCANDEF that does not parse is a scandef error} -body {
    ::test::case_open small
    set scandef [::test::write_file bad.scandef "VERSION 5.8 ;\nDESIGN small ;\nSCANCHAINS 2 ;\n- chain0_0 +\n"]
    ::test::input_error scandef stitch {*}[::test::stitch_options [::test::spec small]] -previous $scandef
} -result {}

# Design state

test input_state_stitched_twice {stitch on a stitched design is a state error} -body {
    ::test::case_open small
    ::test::stitch [::test::spec small]
    ::test::input_error state stitch {*}[::test::stitch_options [::test::spec small]]
} -result {}

test input_state_chains_built_by_hand {stitch where a scan-in port already drives a scan pin is a state error} -body {
    ::test::case_open small
    ::test::hand_stitch scan_en {{scan_in[0] scan_out[0] {f0 f1 f2 f3}}}
    ::test::input_error state stitch {*}[::test::stitch_options [::test::spec small]]
} -result {}

test input_state_dont_touch_scan_port {a scan-in port on a dont-touch net is a state error} -body {
    ::test::case_open small
    [[::test::block] findNet {scan_in[0]}] setDoNotTouch 1
    ::test::input_error state stitch {*}[::test::stitch_options [::test::spec small]]
} -result {}

test input_state_unplaced_scan_cell {a scan cell that is not placed is a state error} -body {
    ::test::case_open small
    [::test::inst f2] setPlacementStatus UNPLACED
    ::test::input_error state stitch {*}[::test::stitch_options [::test::spec small]]
} -result {}

test input_state_scan_port_without_pin {a scan port without a placed pin is a state error} -body {
    ::test::case_open small
    foreach bpin [[[::test::block] findBTerm {scan_out[1]}] getBPins] {
        odb::dbBPin_destroy $bpin
    }
    ::test::input_error state stitch {*}[::test::stitch_options [::test::spec small]]
} -result {}

test input_state_no_scan_cell {a design without scan cells is a state error} -body {
    ::test::case_open no_scan
    ::test::input_error state stitch {*}[::test::stitch_options [::test::spec no_scan]]
} -result {}

# Change lists

test input_changes_do_not_parse {a change list with an unbalanced brace is a changes error} -body {
    ::test::case_open small
    set changes [::test::write_file bad.changes.tcl \
        "escan::replay::begin small 1000\nescan::replay::net_create \{x\nescan::replay::end 1\n"]
    ::test::input_error changes replay $changes
} -result {}

test input_changes_other_design {a change list made for another design is a changes error} -body {
    ::test::case_open small
    set changes [::test::write_file other.changes.tcl \
        "escan::replay::begin router 1000\nescan::replay::net_create escan_net_0\nescan::replay::end 1\n"]
    ::test::input_error changes replay $changes
} -result {}

test input_changes_names_a_missing_instance {a change list that connects a missing instance fails before any edit} -body {
    ::test::case_open small
    set changes [::test::write_file ghost.changes.tcl [join {
        "escan::replay::begin small 1000"
        "escan::replay::net_create escan_net_0"
        "escan::replay::pin_connect ghost SCD escan_net_0"
        "escan::replay::end 2"
    } \n]\n]
    ::test::input_error changes replay $changes
} -result {}

test input_changes_other_units {a change list in other database units is a changes error} -body {
    ::test::case_open small
    set changes [::test::write_file units.changes.tcl \
        "escan::replay::begin small 2000\nescan::replay::net_create escan_net_0\nescan::replay::end 1\n"]
    ::test::input_error changes replay $changes
} -result {}

test input_changes_pin_already_connected {a change list that connects a connected pin fails before any edit} -body {
    ::test::case_open small
    set changes [::test::write_file connected.changes.tcl [join {
        "escan::replay::begin small 1000"
        "escan::replay::net_create escan_net_0"
        "escan::replay::pin_connect f0 D escan_net_0"
        "escan::replay::end 2"
    } \n]\n]
    ::test::input_error * replay $changes
} -result {}

test input_changes_second_driver {a change list that gives a net a second driver fails before any edit} -body {
    ::test::case_open small
    set changes [::test::write_file driver.changes.tcl [join {
        "escan::replay::begin small 1000"
        "escan::replay::inst_create escan_tie_0 sg13g2_tielo"
        "escan::replay::pin_connect escan_tie_0 L_LO f0_q"
        "escan::replay::end 2"
    } \n]\n]
    ::test::input_error * replay $changes
} -result {}

::test::finish
