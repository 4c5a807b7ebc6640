# Legalisation in a macro's channel

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

set legalise_script [file join $::test::root flow legalise.tcl]

# Open a case with its macros held in place, and read the legaliser
proc open_case {name} {
    set_thread_count 1
    set block [::test::case_open $name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }
    uplevel #0 [list source $::legalise_script]
    return $block
}

proc inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the case has no instance $name"
    }
    return $inst
}

# Compute the window from the lowest macro's master and the rows' site:
# one row less than the macro, floored to whole microns
proc expected_window {} {
    set block [ord::get_db_block]
    set lowest ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ($lowest eq "" || [$master getHeight] < $lowest)} {
            set lowest [$master getHeight]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {int(floor(double($lowest) / $row_height)) - 1}]
    set height [expr {int(floor($rows * double($row_height) / $dbu))}]
    puts [format "lowest macro %.2f um, rows %.2f um, %d rows, window height %d um" \
        [expr {double($lowest) / $dbu}] [expr {double($row_height) / $dbu}] $rows $height]
    return [list 960 $height]
}

# Name the side of a macro that an instance stands on
proc side {inst macro} {
    set box [$inst getBBox]
    set edge [$macro getBBox]
    if {[$box yMin] >= [$edge yMax]} {
        return above
    }
    if {[$box yMax] <= [$edge yMin]} {
        return below
    }
    return beside
}

# Note every standard cell's side of a macro
proc sides {macro} {
    set sides [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict set sides [$inst getName] [side $inst $macro]
        }
    }
    return $sides
}

# List the cells that changed side
proc side_changes {before macro} {
    set changes {}
    dict for {name was} $before {
        set now [side [inst $name] $macro]
        if {$now ne $was} {
            lappend changes "$name moved from $was the macro to $now it"
        }
    }
    return $changes
}

# Run check_placement, and return its failure or nothing
proc placement_problem {} {
    if {[catch {check_placement -verbose} message]} {
        return "check_placement failed: $message"
    }
    return ""
}

# Record every call of the stock legaliser and pass it on
proc record_legaliser {} {
    set ::legaliser_calls {}
    rename ::detailed_placement ::test_stock_detailed_placement
    proc ::detailed_placement {args} {
        lappend ::legaliser_calls $args
        puts "legaliser called with '$args'"
        return [::test_stock_detailed_placement {*}$args]
    }
}

# Run a script, keeping the lines that the legaliser prints
proc capture {script} {
    set ::legalise_lines {}
    rename ::puts ::test_puts
    proc ::puts {args} {
        if {[string match escan_flow_legalise:* [lindex $args end]]} {
            lappend ::legalise_lines [lindex $args end]
        }
        ::test_puts {*}$args
    }
    set code [catch {uplevel 1 $script} message options]
    rename ::puts {}
    rename ::test_puts ::puts
    return [list $code $message $options]
}

# Fill the rest of every row above the macro, so that no site is left there
proc crowd_rest {macro} {
    set block [ord::get_db_block]
    set top [[$macro getBBox] yMax]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $top} {
            continue
        }
        set end [$box xMin]
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell yMin] == [$box yMin] && [$cell xMax] > $end} {
                set end [$cell xMax]
            }
        }
        foreach master_name {sg13g2_dfrbp_1 sg13g2_buf_1} {
            set master [[ord::get_db] findMaster $master_name]
            while {$end + [$master getWidth] <= [$box xMax]} {
                set inst [odb::dbInst_create $block $master crowd_rest_$count]
                $inst setLocation $end [$box yMin]
                $inst setPlacementStatus PLACED
                incr end [$master getWidth]
                incr count
            }
        }
    }
    puts "added $count cells above the macro"
}

test legalise_channel_window_lowest_macro {the channel window is 960 um wide and one row lower than the lowest macro, floored to whole microns} -body {
    set block [open_case legalise_sram]

    # Add a taller SRAM, which must not set the window
    read_lef [file join [::test::platform] lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
    set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
    set tall [odb::dbInst_create $block $master u_sram_tall]
    $tall setLocation 0 0
    $tall setPlacementStatus FIRM

    set expected [expected_window]
    set window [escan_flow_channel_window]
    puts "channel window $window, expected $expected"
    set problems {}
    if {$window ne $expected} {
        lappend problems "window $window, expected $expected"
    }

    # The router's SRAM gives 16 rows, 60.48 um, so 60 um
    if {$expected ne {960 60}} {
        lappend problems "the expected window $expected is not the 960 by 60 um stated for this SRAM"
    }
    set problems
} -result {}

test legalise_channel_window_no_macro {the channel window is empty in a design without a macro} -body {
    open_case legalise_plain
    set window [escan_flow_channel_window]
    puts "without a macro: '$window'"
    set window
} -result {}

test legalise_channel_window_no_rows {the channel window is empty in a design without rows} -body {
    set block [open_case legalise_sram]
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    set window [escan_flow_channel_window]
    puts "without rows: '$window'"
    set window
} -result {}

test legalise_no_macro_given_window {without a macro the legaliser runs once, with the given window or with none} -body {
    open_case legalise_plain
    record_legaliser
    set problems {}

    lassign [capture {escan_flow_legalise {500 500}}] code message
    if {$code != 0} {
        lappend problems "with a window it failed: $message"
    }
    if {$::legaliser_calls ne {{-max_displacement {500 500}}}} {
        lappend problems "with a window the calls were '$::legaliser_calls'"
    }
    if {[lsearch -glob $::legalise_lines "*no macro*"] < 0} {
        lappend problems "with a window it printed no line on the missing macro: $::legalise_lines"
    }

    # Drop the tie cell onto the flop again
    set flop [[inst u_flop1] getLocation]
    [inst u_tie] setLocation {*}$flop
    set ::legaliser_calls {}
    lassign [capture {escan_flow_legalise}] code message
    if {$code != 0} {
        lappend problems "without a window it failed: $message"
    }
    if {$::legaliser_calls ne {{}}} {
        lappend problems "without a window the calls were '$::legaliser_calls'"
    }
    if {[[inst u_tie] getLocation] eq $flop} {
        lappend problems "the tie cell was left on the flop"
    }
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend problems $problem
    }
    set problems
} -result {}

test legalise_keeps_cell_above_sram {a tie cell crowded above an SRAM, with free room 300 um along its row, stays above the SRAM} -body {
    set block [open_case legalise_sram]
    set macro [inst u_sram]
    set before [sides $macro]
    set start [[inst u_tie] getLocation]

    lassign [capture {escan_flow_legalise {500 500}}] code message
    set problems {}
    if {$code != 0} {
        lappend problems "the legaliser failed: $message"
    }
    set end [[inst u_tie] getLocation]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "u_tie moved from (%.2f, %.2f) to (%.2f, %.2f) um, %s the macro" \
        [expr {[lindex $start 0] / double($dbu)}] [expr {[lindex $start 1] / double($dbu)}] \
        [expr {[lindex $end 0] / double($dbu)}] [expr {[lindex $end 1] / double($dbu)}] \
        [side [inst u_tie] $macro]]
    if {$end eq $start} {
        lappend problems "the tie cell was left on the crowd"
    }
    if {[lsearch -glob $::legalise_lines "*again*"] >= 0} {
        lappend problems "the legaliser fell back: $::legalise_lines"
    }
    lappend problems {*}[side_changes $before $macro]
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend problems $problem
    }
    set problems
} -result {}

test legalise_stock_window_crosses_sram {the stock legaliser's own window puts the same tie cell below the SRAM, which is what the channel window prevents} -body {
    set block [open_case legalise_sram]
    set macro [inst u_sram]
    set before [sides $macro]
    detailed_placement
    set changes [side_changes $before $macro]
    puts "stock window: $changes"
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend changes $problem
    }
    set changes
} -result {{u_tie moved from above the macro to below it}}

test legalise_falls_back_to_given_window {where no site is left within the channel window the legaliser says so and runs again in the given window} -body {
    open_case legalise_sram
    set macro [inst u_sram]
    crowd_rest $macro
    set channel [expected_window]
    record_legaliser

    lassign [capture {escan_flow_legalise {500 500}}] code message
    set problems {}
    if {$code != 0} {
        lappend problems "the legaliser failed: $message"
    }
    set expected [list [list -max_displacement $channel] {-max_displacement {500 500}}]
    if {$::legaliser_calls ne $expected} {
        lappend problems "calls were '$::legaliser_calls', expected '$expected'"
    }
    if {[lsearch -glob $::legalise_lines "*unplaced*DPL-0036*500 500*"] < 0} {
        lappend problems "no line on the second attempt in: $::legalise_lines"
    }
    puts "u_tie ends at [[inst u_tie] getLocation], [side [inst u_tie] $macro] the macro"
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend problems $problem
    }
    set problems
} -result {}

test legalise_fallback_within_given_window {after the second attempt every cell stands within the given window of where it started} -body {
    set block [open_case legalise_sram]
    crowd_rest [inst u_sram]
    set start [dict create]
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [$inst getLocation]
    }

    lassign [capture {escan_flow_legalise {500 500}}] code message
    set problems {}
    if {$code != 0} {
        lappend problems "the legaliser failed: $message"
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {name location} $start {
        lassign $location x y
        lassign [[inst $name] getLocation] x_end y_end
        set dx [expr {abs($x_end - $x) / double($dbu)}]
        set dy [expr {abs($y_end - $y) / double($dbu)}]
        if {$dx > 0 || $dy > 0} {
            puts [format "%s moved %.2f um in x and %.2f um in y" $name $dx $dy]
        }
        if {$dx > 500 || $dy > 500} {
            lappend problems [format "%s moved %.2f um in x and %.2f um in y" $name $dx $dy]
        }
    }
    set problems
} -result {}

test legalise_falls_back_to_stock_window {where no site is left within the channel window and no window is given the second attempt has the stock window} -body {
    open_case legalise_sram
    set macro [inst u_sram]
    crowd_rest $macro
    set channel [expected_window]
    record_legaliser

    lassign [capture {escan_flow_legalise}] code message
    set problems {}
    if {$code != 0} {
        lappend problems "the legaliser failed: $message"
    }
    set expected [list [list -max_displacement $channel] {}]
    if {$::legaliser_calls ne $expected} {
        lappend problems "calls were '$::legaliser_calls', expected '$expected'"
    }
    if {[lsearch -glob $::legalise_lines "*unplaced*DPL-0036*stock*"] < 0} {
        lappend problems "no line on the second attempt in: $::legalise_lines"
    }
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend problems $problem
    }
    set problems
} -result {}

test legalise_other_error_passed_on {an error other than cells left unplaced comes back unchanged after one attempt} -body {
    open_case legalise_sram
    set ::legaliser_calls {}

    # Stand in for the stock legaliser with one that fails otherwise
    rename ::detailed_placement ::test_stock_detailed_placement
    proc ::detailed_placement {args} {
        lappend ::legaliser_calls $args
        return -code error -errorcode {TEST LEGALISER} "DPL-0027"
    }

    lassign [capture {escan_flow_legalise {500 500}}] code message options
    set problems {}
    if {$code != 1 || $message ne "DPL-0027"} {
        lappend problems "the legaliser returned code $code with '$message'"
    } elseif {[dict get $options -errorcode] ne {TEST LEGALISER}} {
        lappend problems "the error code became '[dict get $options -errorcode]'"
    }
    if {[llength $::legaliser_calls] != 1} {
        lappend problems "the stock legaliser was called [llength $::legaliser_calls] times: $::legaliser_calls"
    }
    if {[lsearch -glob $::legalise_lines "*again*"] >= 0} {
        lappend problems "it announced a second attempt: $::legalise_lines"
    }
    set problems
} -result {}

test legalise_wrapper_routes_bare_calls {the wrapper installs once, takes calls without arguments through the channel window, and passes others to the stock command unchanged} -body {
    set block [open_case legalise_sram]
    set macro [inst u_sram]
    set stock_body [info body ::detailed_placement]
    set problems {}

    # Wrap twice, sourcing the file again between, as two hooks do
    escan_flow_wrap_legaliser
    uplevel #0 [list source $::legalise_script]
    escan_flow_wrap_legaliser
    if {[llength [info commands ::escan_flow_stock_detailed_placement]] == 0} {
        return "the stock command was not kept"
    }
    if {[info body ::escan_flow_stock_detailed_placement] ne $stock_body} {
        lappend problems "the kept command is not the stock one:\
            [info body ::escan_flow_stock_detailed_placement]"
    }
    if {[info body ::detailed_placement] eq $stock_body} {
        lappend problems "detailed_placement was not wrapped"
    }

    # Note the calls of the stock command and of the channel legaliser
    set ::stock_calls {}
    set ::legalise_calls {}
    trace add execution ::escan_flow_stock_detailed_placement enter \
        {apply {{command operation} {lappend ::stock_calls [lrange $command 1 end]}}}
    trace add execution ::escan_flow_legalise enter \
        {apply {{command operation} {lappend ::legalise_calls [lrange $command 1 end]}}}

    set before [sides $macro]
    lassign [capture {detailed_placement}] code message
    if {$code != 0} {
        lappend problems "detailed_placement failed: $message"
    }
    if {$::legalise_calls ne {{}}} {
        lappend problems "calls of the channel legaliser were '$::legalise_calls'"
    }
    set expected [list [list -max_displacement [expected_window]]]
    if {$::stock_calls ne $expected} {
        lappend problems "stock calls were '$::stock_calls', expected '$expected'"
    }
    lappend problems {*}[side_changes $before $macro]
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend problems $problem
    }

    # Pass the arguments on as they stand
    set ::stock_calls {}
    set ::legalise_calls {}
    set report [file join $::test::work legaliser_report.txt]
    set arguments [list -max_displacement {500 500} -report_file_name $report]
    lassign [capture [list detailed_placement {*}$arguments]] code message
    if {$code != 0} {
        lappend problems "detailed_placement with arguments failed: $message"
    }
    if {$::legalise_calls ne ""} {
        lappend problems "a call with arguments went through the channel legaliser: $::legalise_calls"
    }
    if {$::stock_calls ne [list $arguments]} {
        lappend problems "stock calls were '$::stock_calls', expected '[list $arguments]'"
    }
    set problems
} -result {}

test legalise_keeps_cell_above_low_macro {a tie cell crowded above a macro two rows high stays above it} -body {
    set block [open_case legalise_sram]

    # Put a macro two rows high in the SRAM's place, just below the crowd
    set row_bottom [[[inst crowd_22_0] getBBox] yMin]
    odb::dbInst_destroy [inst u_sram]
    read_lef [file join $::test::cases legalise_low_macro.lef]
    set master [[ord::get_db] findMaster legalise_low_macro]
    set macro [odb::dbInst_create $block $master u_low]
    $macro setLocation 10080 [expr {$row_bottom - [$master getHeight]}]
    $macro setPlacementStatus FIRM

    set window [escan_flow_channel_window]
    puts "channel window $window, expected [expected_window]"
    set before [sides $macro]
    lassign [capture {escan_flow_legalise {500 500}}] code message
    set problems {}
    if {$code != 0} {
        lappend problems "the legaliser failed: $message"
    }
    lappend problems {*}[side_changes $before $macro]
    set problem [placement_problem]
    if {$problem ne ""} {
        lappend problems $problem
    }
    set problems
} -result {}

::test::finish
