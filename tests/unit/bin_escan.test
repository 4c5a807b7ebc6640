# Command-line wrapper

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Run bin/escan and return its exit status and standard error
proc run_bin {args} {
    set out [file join $::test::work bin.out]
    set err [file join $::test::work bin.err]
    puts "running bin/escan [lindex $args 0]"
    set status 0
    if {[catch {exec [file join $::test::root bin escan] {*}$args < /dev/null > $out 2> $err} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : "error: $message"}]
    }
    return [list $status [::test::read_file $err]]
}

proc stitch_arguments {spec} {
    list -spec $spec -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -out [file join $::test::work out]
}

test bin_stitch_writes_database {stitch on a saved database exits 0 and writes chains that pass every check} -body {
    ::test::case_open small
    set start [::test::save_db start.odb]
    set before [::test::db_dump]
    set out [file join $::test::work out.odb]
    lassign [run_bin stitch -db $start -write_db $out {*}[stitch_arguments [::test::spec small]]] status
    set problems [::test::child verify $out [list ::test::stitch_problems [::test::spec small] $before]]
    list $status $problems
} -result {0 {}}

test bin_input_error_exits_one {an input error exits 1 with the message on standard error and writes no database} -body {
    ::test::case_open small
    set start [::test::save_db start.odb]
    set out [file join $::test::work out.odb]
    set spec [::test::spec_text "chains 2\nmax_length 4\nscan_ports scan_in scan_out\n"]
    lassign [run_bin stitch -db $start -write_db $out {*}[stitch_arguments $spec]] status message
    list $status [regexp -line {^escan:} $message] [file exists $out]
} -result {1 1 0}

test bin_missing_db_exits_one {a command without -db exits 1} -body {
    ::test::case_open small
    lindex [run_bin stitch -write_db [file join $::test::work out.odb] {*}[stitch_arguments [::test::spec small]]] 0
} -result 1

test bin_missing_write_db_exits_one {stitch without -write_db exits 1 and changes nothing} -body {
    ::test::case_open small
    set start [::test::save_db start.odb]
    set stamp [file mtime $start]
    set size [file size $start]
    lassign [run_bin stitch -db $start {*}[stitch_arguments [::test::spec small]]] status
    list $status [expr {[file size $start] == $size && [file mtime $start] == $stamp}]
} -result {1 1}

test bin_replay_writes_database {replay on the start database writes the stitched netlist and placement} -body {
    ::test::case_open two_gates
    set start [::test::save_db start.odb]
    ::test::stitch [::test::spec two_gates]
    set stitched [::test::db_dump]
    set out [file join $::test::work replayed.odb]
    lassign [run_bin replay -db $start -write_db $out [::test::out_file stitch.changes.tcl]] status
    list $status [::test::dump_diff $stitched [::test::child dump $out ::test::db_dump]]
} -result {0 {}}

test bin_check_exit_status {check exits 0 on the stitched database and not 0 once two links are swapped} -body {
    ::test::case_open small
    ::test::stitch [::test::spec small]
    set good [::test::save_db good.odb]
    set chains [::test::traced [::test::spec small]]
    set a [lindex [::test::chain_cells [lindex $chains 0]] 1]
    set b [lindex [::test::chain_cells [lindex $chains 1]] 1]
    set net_a [[::test::iterm $a SCD] getNet]
    set net_b [[::test::iterm $b SCD] getNet]
    [::test::iterm $a SCD] disconnect
    [::test::iterm $b SCD] disconnect
    [::test::iterm $a SCD] connect $net_b
    [::test::iterm $b SCD] connect $net_a
    set bad [::test::save_db bad.odb]
    set arguments [list -spec [::test::spec small] -scandef [::test::out_file stitch.scandef] \
                       -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
                       -out [file join $::test::work check]]
    set good_status [lindex [run_bin check -db $good {*}$arguments] 0]
    set bad_status [lindex [run_bin check -db $bad {*}$arguments] 0]
    list $good_status [expr {$bad_status != 0}]
} -result {0 1}

test bin_runs_without_home {the wrapper runs with HOME unset} -body {
    ::test::case_open small
    set start [::test::save_db start.odb]
    set saved [array get ::env HOME]
    unset -nocomplain ::env(HOME)
    set result [run_bin stitch -db $start -write_db [file join $::test::work out.odb] \
                    {*}[stitch_arguments [::test::spec small]]]
    array set ::env $saved
    lindex $result 0
} -result 0

test bin_check_prints_whole_report {check's standard output ends with its report file unaltered, also past 4 KB} -body {
    ::test::case_open wide
    ::test::stitch [::test::spec wide]
    set stitched [::test::save_db stitched.odb]
    set out [file join $::test::work check]
    lassign [run_bin check -db $stitched -spec [::test::spec wide] -scandef [::test::out_file stitch.scandef] \
                 -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] -out $out] status
    set report [::test::read_file [file join $out check.rpt]]
    set console [::test::read_file [file join $::test::work bin.out]]
    set tail [string range $console end-[expr {[string length $report] - 1}] end]
    list $status [expr {[string length $report] > 4096}] [expr {$tail eq $report}]
} -result {0 1 1}

::test::finish
