# OpenROAD test session

namespace eval ::test {
    variable platform ""
    variable slow_libs {}
    variable fast_libs {}
    variable case_name ""
    variable escan_loaded 0
}

# Locate the kit
proc ::test::platform {} {
    variable platform
    variable slow_libs
    variable fast_libs
    if {$platform ne ""} {
        return $platform
    }
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the kit cannot be found"
    }
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set slow_libs [list [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]]
    set fast_libs [list [file join $platform lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
    foreach file [concat [list [file join $platform lef sg13g2_tech.lef] \
                              [file join $platform lef sg13g2_stdcell.lef]] \
                      $slow_libs $fast_libs] {
        if {![file readable $file]} {
            error "kit file $file is missing"
        }
    }
    return $platform
}

proc ::test::slow_libs {} {
    platform
    return $::test::slow_libs
}

proc ::test::fast_libs {} {
    platform
    return $::test::fast_libs
}

# Build a case from tests/cases into the session database
proc ::test::case_open {name} {
    variable cases
    variable work
    variable case_name $name
    set platform [platform]
    set script [file join $cases $name.tcl]
    if {![file exists $script]} {
        error "case script $script is missing"
    }

    # Describe the case
    ::case::reset
    namespace eval ::case [list source $script]
    if {$::case::design eq ""} {
        error "case $name names no design"
    }
    if {$::case::verilog ne ""} {
        set netlist [file join $cases $::case::verilog]
    } else {
        set netlist [file join $work $name.v]
        ::case::write_verilog $netlist
    }

    # Read and link the netlist
    read_lef [file join $platform lef sg13g2_tech.lef]
    read_lef [file join $platform lef sg13g2_stdcell.lef]
    foreach file $::case::lefs {
        read_lef [file join $platform lef $file]
    }
    read_verilog $netlist
    if {$::case::hierarchy} {
        link_design -hier $::case::design
    } else {
        link_design $::case::design
    }

    # Floorplan with a 10 um margin
    lassign $::case::die width height
    initialize_floorplan -die_area [list 0 0 $width $height] \
        -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]] \
        -site CoreSite
    place_case
    return [ord::get_db_block]
}

# Place every instance on the site grid and every port on the boundary
proc ::test::place_case {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set site_width [expr {round(0.48 * $dbu)}]
    set row_height [expr {round(3.78 * $dbu)}]
    foreach name [array names ::case::inst_at] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "case places $name, which the netlist lacks"
        }
        lassign $::case::inst_at($name) x y
        set column [expr {max(0, round(($x * $dbu - $x0) / double($site_width)))}]
        set row [expr {max(0, round(($y * $dbu - $y0) / double($row_height)))}]
        $inst setLocation [expr {$x0 + $column * $site_width}] [expr {$y0 + $row * $row_height}]
        $inst setOrient R0
        $inst setPlacementStatus PLACED
    }

    # Flag the case's unplaced instances, which no test expects
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "case leaves [$inst getName] unplaced"
        }
    }

    set layer [[ord::get_db_tech] findLayer Metal3]
    set die [$block getDieArea]
    set half [expr {round(0.14 * $dbu)}]
    foreach name [array names ::case::port_at] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "case places port $name, which the netlist lacks"
        }
        lassign $::case::port_at($name) x y
        set cx [expr {min(max(round($x * $dbu), [$die xMin] + $half), [$die xMax] - $half)}]
        set cy [expr {min(max(round($y * $dbu), [$die yMin] + $half), [$die yMax] - $half)}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
        $pin setPlacementStatus PLACED
    }

    foreach entry $::case::dont_touch {
        lassign $entry kind name
        if {$kind eq "inst"} {
            set object [$block findInst $name]
        } else {
            set object [$block findNet $name]
        }
        if {$object eq "NULL"} {
            error "case marks $kind $name dont-touch, which the netlist lacks"
        }
        $object setDoNotTouch 1
    }
}

# Save the session database for a run in another process
proc ::test::save_db {name} {
    variable work
    set path [file join $work $name]
    write_db $path
    return $path
}

# Load the tool
proc ::test::load_escan {} {
    variable root
    variable escan_loaded
    if {$escan_loaded} {
        return
    }
    set tool [file join $root tool]
    if {[lsearch -exact $::auto_path $tool] < 0} {
        lappend ::auto_path $tool
    }
    package require escan
    set escan_loaded 1
}

# Run an escan command and return its outcome as a dict
proc ::test::escan_run {args} {
    load_escan
    set code [catch {uplevel #0 [list escan {*}$args]} result options]
    set errorcode ""
    if {$code == 1} {
        set errorcode [dict get $options -errorcode]
        puts "escan [lindex $args 0] failed: $result ($errorcode)"
    }
    return [dict create code $code result $result errorcode $errorcode]
}

# Fail with the message when a run did not succeed
proc ::test::escan_ok {args} {
    set outcome [escan_run {*}$args]
    if {[dict get $outcome code] != 0} {
        error "escan [lindex $args 0] failed: [dict get $outcome result]\
            ([dict get $outcome errorcode])"
    }
    return $outcome
}

# Case spec path
proc ::test::spec {name} {
    variable cases
    set path [file join $cases $name.spec.tcl]
    if {![file exists $path]} {
        error "chain specification $path is missing"
    }
    return $path
}

# Stitch the open case with the kit's Liberty
proc ::test::stitch {spec args} {
    variable work
    return [escan_ok stitch -spec $spec -slow_liberty [slow_libs] \
                -fast_liberty [fast_libs] -out [file join $work out] {*}$args]
}

# Open a case, stitch it, and keep the database before and after
proc ::test::stitch_case {case spec args} {
    variable before
    variable after
    case_open $case
    set before [db_dump]
    set outcome [stitch [spec $spec] {*}$args]
    set after [db_dump]
    return $outcome
}

# Read a result of the last run
proc ::test::out_file {name} {
    variable work
    return [file join $work out $name]
}

proc ::test::report_json {{command stitch}} {
    package require json
    return [json::json2dict [read_file [out_file $command.json]]]
}

# Options of a stitch run on the kit's Liberty
proc ::test::stitch_options {spec} {
    variable work
    return [list -spec $spec -slow_liberty [slow_libs] -fast_liberty [fast_libs] \
                -out [file join $work out]]
}

# Run a command that must fail on its input, and list what went wrong. The
# class may be a glob where the specification leaves it open. The outcome
# is kept in last_outcome for checks of the message.
proc ::test::input_error {class args} {
    variable last_outcome
    set before [db_dump]
    set outcome [escan_run {*}$args]
    set last_outcome $outcome
    set after [db_dump]
    set problems {}
    if {[dict get $outcome code] != 1} {
        lappend problems "the command returned code [dict get $outcome code], not an error"
    } else {
        if {![string match [list ESCAN INPUT $class] [dict get $outcome errorcode]]} {
            lappend problems "error code is '[dict get $outcome errorcode]', not 'ESCAN INPUT $class'"
        }
        if {![string match "escan:*" [dict get $outcome result]]} {
            lappend problems "message does not start with 'escan:': [dict get $outcome result]"
        }
    }
    set difference [dump_diff $before $after]
    if {[llength $difference]} {
        lappend problems "database changed in [llength $difference] lines: [lrange $difference 0 4]"
    }
    return $problems
}

# Write a chain specification into the test's folder
proc ::test::spec_text {text} {
    return [write_file chains.tcl $text]
}

# Run a script in a fresh OpenROAD process on a saved database
proc ::test::child {name odb script} {
    variable work
    variable lib
    set folder [file join $work $name]
    file mkdir $folder
    set out [file join $folder result.tcl]
    file delete $out
    set request [dict create name $name work $folder odb $odb script $script out $out]
    set log [file join $folder child.log]
    puts "running child session $name"
    set status [catch {
        exec env ESCAN_CHILD_REQUEST=$request ESCAN_TEST_MATCH= timeout 600 \
            openroad -no_init -exit [file join $lib child.tcl] < /dev/null > $log 2>@1
    } message]
    if {![file exists $out]} {
        error "child session $name gave no result ($message), see $log"
    }
    lassign [read_file $out] code result
    if {$code != 0} {
        error "child session $name failed: $result"
    }
    return $result
}

# Edit commands that a failure can be forced on. Object methods do not pass
# through these commands, so creation commands, which are always static, are
# what a forced failure relies on.
namespace eval ::test {
    variable edit_commands {
        ::odb::dbInst_create ::odb::dbNet_create ::odb::dbInst_destroy ::odb::dbNet_destroy
        ::odb::dbITerm_connect ::odb::dbITerm_disconnect ::odb::dbBTerm_connect ::odb::dbBTerm_disconnect
        ::make_net ::make_instance ::connect_pin ::disconnect_pin ::delete_instance ::delete_net
    }
    variable edit_calls 0
    variable fail_at 0
}

proc ::test::edit_trace {args} {
    variable edit_calls
    variable fail_at
    incr edit_calls
    if {$edit_calls == $fail_at} {
        error "forced failure at edit call $edit_calls"
    }
}

proc ::test::trace_edits {fail_at_call} {
    variable edit_commands
    variable edit_calls 0
    variable fail_at $fail_at_call
    foreach command $edit_commands {
        if {[llength [info commands $command]]} {
            trace add execution $command enter ::test::edit_trace
        }
    }
}

# Write the session's netlist and run the shift testbench generator on it
proc ::test::shift_bench {spec_path scandef args} {
    variable root
    variable work
    set spec [read_spec $spec_path]
    set netlist [file join $work shift.v]
    write_verilog $netlist
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set command [list $python [file join $root scripts shift_bench.py] \
        --scandef $scandef --netlist $netlist --top [[block] getName] \
        --scan-in {*}[dict get $spec in] --scan-out {*}[dict get $spec out] \
        --scan-enable [dict get $spec scan_enable] --test-mode [dict get $spec test_mode] \
        --test-clock [dict get $spec test_clock] --max-length [dict get $spec max_length] \
        --liberty {*}[slow_libs] --hold rst_n=1:reset_held_off_while_shifting \
        --out [file join $work bench] --run {*}$args]
    puts "running the shift testbench"
    set status [catch {exec {*}$command < /dev/null 2>@1} output options]
    set code 0
    if {$status} {
        set errorcode [dict get $options -errorcode]
        set code [expr {[lindex $errorcode 0] eq "CHILDSTATUS" ? [lindex $errorcode 2] : "error"}]
    }
    set channel [open [file join $work bench.log] w]
    puts $channel $output
    close $channel
    set verdict [lsearch -inline -regexp [split $output \n] {^SHIFT (PASS|FAIL)}]
    return [list $code $verdict]
}

# Make one result file of the next run fail to open for writing. The
# obstacle is put in place only when the run opens that file, so every input
# check has passed by then. With kind "folder" the -out folder is replaced
# by a plain file, and with kind "path" the file's own path becomes a folder.
namespace eval ::test {
    variable write_target ""
    variable write_kind ""
    variable write_folder ""
    variable write_reached 0
    variable write_dump {}
}

proc ::test::break_result_write {folder name kind} {
    variable write_target $name
    variable write_kind $kind
    variable write_folder $folder
    variable write_reached 0
    variable write_dump {}
    if {$kind ni {folder path}} {
        error "unknown kind of write failure '$kind'"
    }
    trace add execution ::open enter ::test::result_write_trace
}

proc ::test::result_write_trace {command operation} {
    variable write_target
    variable write_kind
    variable write_folder
    variable write_reached
    set path [lindex $command 1]
    set access [expr {[llength $command] > 2 ? [lindex $command 2] : "r"}]
    if {$write_reached || $access in {r RDONLY} || ![string match $write_target* [file tail $path]]} {
        return
    }

    # Keep the database as it stands when the result is opened
    set write_reached 1
    variable write_dump [db_dump]
    puts "making $path fail to open ($write_kind)"
    if {$write_kind eq "folder"} {
        file delete -force $write_folder
        set channel [open $write_folder w]
        puts $channel "a plain file where the results should go"
        close $channel
    } else {
        file delete -force $path
        file mkdir $path
    }
}

# List what went wrong in a run whose result could not be written
proc ::test::write_failure_problems {before outcome} {
    variable write_reached
    variable write_dump
    variable write_folder
    trace remove execution ::open enter ::test::result_write_trace
    set problems {}
    if {!$write_reached} {
        lappend problems "the run never opened its result file, so no write failed"
        return $problems
    }
    puts "when the result was opened, [llength [dump_diff $before $write_dump]] dump lines differed from the start"
    if {[dict get $outcome code] != 1} {
        lappend problems "the command returned code [dict get $outcome code], not an error"
    } else {
        set message [dict get $outcome result]
        if {![string match "escan:*" $message]} {
            lappend problems "message does not start with 'escan:': $message"
        }
        if {[string first $write_folder $message] < 0} {
            lappend problems "message does not name the results folder $write_folder: $message"
        }
    }
    set difference [dump_diff $before [db_dump]]
    if {[llength $difference]} {
        lappend problems "database changed in [llength $difference] lines: [lrange $difference 0 4]"
    }

    # Results of the failed run would describe edits that were undone
    variable write_target
    set command [lindex [split $write_target .] 0]
    if {[file isdirectory $write_folder]} {
        set left [glob -nocomplain -types f -tails -directory $write_folder $command.*]
        if {[llength $left]} {
            lappend problems "the failed run left result files [lsort $left] in $write_folder"
        }
    }
    return $problems
}
