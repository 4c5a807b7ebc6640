# Hold margin by clock stages

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

package require json

proc stage_options {case sdc args} {
    list -spec [::test::spec $case] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases $sdc.func.sdc] \
        -shift_sdc [file join $::test::cases $sdc.shift.sdc] \
        -out [file join $::test::work reorder] {*}$args
}

proc reorder_json {} {
    json::json2dict [::test::read_file [file join $::test::work reorder reorder.json]]
}

proc reorder_text {} {
    ::test::read_file [file join $::test::work reorder reorder.rpt]
}

# Clock path of a register by the test's own rules: the nets from its clock
# pin through buffers, inverters and clock gates to the root's net
proc clock_path {kind name} {
    set net [::test::net_of $name [expr {$kind eq "latch" ? "GATE_N" : "CLK"}]]
    set path {}
    while {$net ne "" && [llength $path] < 100} {
        lappend path $net
        set drivers [::test::net_drivers $net]
        if {[llength $drivers] != 1} {
            break
        }
        lassign [lindex $drivers 0] driver pin
        if {$driver eq "PORT"} {
            break
        }
        set master [::test::master_of $driver]
        if {[regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
            set net [::test::net_of $driver A]
        } elseif {$master in $::test::gate_masters} {
            set net [::test::net_of $driver CLK]
        } else {
            break
        }
    }
    return $path
}

# Do two registers' clock paths share a net
proc paths_meet {launch capture} {
    set from [clock_path {*}$launch]
    foreach net [clock_path {*}$capture] {
        if {$net in $from} {
            return 1
        }
    }
    return 0
}

# Stages of each side up to the first shared net, empty where none is shared
proc link_sides {launch capture} {
    set from [clock_path {*}$launch]
    set to [clock_path {*}$capture]
    foreach net $to {
        set at [lsearch -exact $from $net]
        if {$at >= 0} {
            return [list $at [lsearch -exact $to $net]]
        }
    }
    return {}
}

# Stages of a link: the larger side up to the first shared net, or each
# side's whole path when the trees differ
proc link_stages {launch capture} {
    if {[lindex $launch 0] eq "port" || [lindex $capture 0] eq "port"} {
        return 0
    }
    set from [clock_path {*}$launch]
    set to [clock_path {*}$capture]
    if {[llength $from] == 0 || [llength $to] == 0} {
        return 0
    }
    foreach net $to {
        set at [lsearch -exact $from $net]
        if {$at >= 0} {
            return [expr {max($at, [lsearch -exact $to $net])}]
        }
    }
    return [expr {max([llength $from], [llength $to])}]
}

# Scan links of the traced chains: endpoint, launch, stages and hold cells
proc chain_links {spec} {
    set links {}
    foreach chain [::test::traced $spec] {
        set launch [list port [dict get $chain in]]
        set through {}
        foreach element [concat [dict get $chain elements] [list [list port [dict get $chain out]]]] {
            lassign $element kind name
            if {$kind eq "through"} {
                lappend through $name
                continue
            }
            set endpoint [expr {$kind eq "port" ? $name : ($kind eq "latch" ? "$name/D" : "$name/SCD")}]
            set ported [expr {"port" in [list [lindex $launch 0] $kind]}]
            set meet [expr {$ported || [paths_meet $launch $element]}]
            set sides [expr {$ported ? {0 0} : [link_sides $launch $element]}]
            lappend links [dict create endpoint $endpoint launch [lindex $launch 1] \
                               stages [link_stages $launch $element] hold_cells $through meet $meet sides $sides]
            set launch $element
            set through {}
        }
    }
    return $links
}

# Rows of the text report's count of links by stages
proc stage_rows {text} {
    set lines [split $text \n]
    set at [lsearch -exact $lines "Scan links by clock stages"]
    if {$at < 0} {
        error "the report has no line 'Scan links by clock stages'"
    }
    set rows {}
    foreach line [lrange $lines [expr {$at + 2}] end] {
        if {![regexp {^\s+(\d+)\s+(\d+)\s+([0-9.]+)$} $line -> stages links margin]} {
            break
        }
        lappend rows [list $stages $links $margin]
    }
    return $rows
}

# Expected rows from the traced links
proc expected_rows {links base stage} {
    set counts {}
    foreach link $links {
        dict incr counts [dict get $link stages]
    }
    lmap stages [lsort -integer [dict keys $counts]] {
        list $stages [dict get $counts $stages] [format %.3f [expr {$base + $stage * $stages}]]
    }
}

proc held_links {links} {
    lmap link $links {
        if {[llength [dict get $link hold_cells]] == 0} continue
        set link
    }
}

# Run a reorder that must fail on an option value, with the message
proc option_refused {option value args} {
    set before [::test::db_dump]
    set outcome [::test::escan_run reorder {*}$args $option $value]
    set problems {}
    set message "escan: $option must be a non-negative number of ns, not '$value'"
    if {[dict get $outcome code] != 1 || [dict get $outcome errorcode] ne {ESCAN INPUT option}} {
        lappend problems "$option $value: code [dict get $outcome code], [dict get $outcome errorcode]"
    }
    if {[dict get $outcome result] ne $message} {
        lappend problems "$option $value: message '[dict get $outcome result]'"
    }
    set difference [::test::dump_diff $before [::test::db_dump]]
    if {[llength $difference]} {
        lappend problems "$option $value: database changed in [llength $difference] lines"
    }
    return $problems
}

# Links of the reorder's final chains whose link cost and hold repair
# take different margins, and the count of links with clock stages. This
# reads the reorder's own nodes, since no output gives the margin that the
# searches priced a link at.
proc cost_margin_problems {base} {
    upvar #0 ::escan::reorder::node node ::escan::reorder::head head
    set problems {}
    set staged 0
    foreach chain [lsort -integer [array names head]] {
        set id $head($chain)
        while {$node($id,kind) ne "out"} {
            set next $node($id,next)
            set sink [::escan::reorder::SinkName $node($next,sink)]
            set priced [::escan::margin::link $id $next]
            set repaired [::escan::margin::endpoint $sink]
            if {abs($priced - $repaired) > 1e-9} {
                lappend problems "$sink priced at $priced ns, repaired at $repaired ns"
            }
            if {$repaired > $base + 1e-9} {
                incr staged
            }
            set id $next
        }
    }
    list $staged $problems
}

test hold_margin_stage_leaf_base_only {a link whose registers share a leaf net keeps the base margin however large the per-stage figure, so only the link three buffers apart gets hold cells} -body {
    ::test::stitch_case stage_margin stage_margin
    ::test::escan_ok reorder {*}[stage_options stage_margin single_clock -hold_margin 0.02 -hold_margin_stage 0.25]
    set links [chain_links [::test::spec stage_margin]]
    set leaf [lmap link $links { if {[dict get $link stages] != 0} continue; dict get $link endpoint }]
    ::test::expect {[llength $leaf] == 8} "the case has [llength $leaf] links of 0 stages, not 8"
    set rows [stage_rows [reorder_text]]
    list [lmap link [held_links $links] { dict get $link endpoint }] [lindex $rows 0]
} -result {g0/SCD {0 8 0.020}}

test hold_margin_stage_deep_capture {a capture flop three buffers below the launch flop's net gets base plus three stages and a hold cell that the base alone does not give it} -body {
    ::test::stitch_case stage_margin stage_margin
    set stitched [::test::save_db stitched.odb]

    # Reorder with the base alone in a fresh session
    set options [stage_options stage_margin single_clock -hold_margin 0.02]
    set base_only [::test::child base_only $stitched [list apply {{options} {
        package require json
        ::test::escan_ok reorder {*}$options
        set json [json::json2dict [::test::read_file [file join [lindex $options end-2] reorder.json]]]
        dict get $json totals hold_cells
    }} [lreplace $options end-2 end-2 [file join $::test::work base_only reorder]]]]

    # Reorder with 0.05 ns a stage
    ::test::escan_ok reorder {*}[stage_options stage_margin single_clock -hold_margin 0.02 -hold_margin_stage 0.05]
    set json [reorder_json]
    set held [held_links [chain_links [::test::spec stage_margin]]]
    set entry [lindex [dict get $json hold_margin links] 0]
    set open_holds [lmap item [dict get $json open] { if {[dict get $item kind] ne "hold"} continue; set item }]
    list $base_only [lmap link $held { list [dict get $link endpoint] [dict get $link launch] [dict get $link stages] }] \
        [dict get $entry endpoint] [dict get $entry stages] [format %.3f [dict get $entry margin_ns]] \
        [expr {[dict get $entry hold_cells] eq [dict get [lindex $held 0] hold_cells]}] $open_holds
} -result {0 {{g0/SCD f3 3}} g0/SCD 3 0.170 1 {}}

test hold_margin_stage_default_keeps_result {the default and an explicit zero per-stage figure give the change list that the reorder wrote before the option existed} -body {
    ::test::stitch_case stage_margin stage_margin
    set stitched [::test::save_db stitched.odb]
    set reference {}
    foreach line [split [::test::read_file [file join $::test::cases stage_margin.reference.changes.tcl]] \n] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend reference $line
        }
    }
    ::test::expect {[llength $reference] > 2} "the reference change list holds no edit"
    set results {}

    # Default in this session
    ::test::escan_ok reorder {*}[stage_options stage_margin single_clock -hold_margin 0.10]
    set changes [file join $::test::work reorder reorder.changes.tcl]
    lappend results [expr {[lsearch -all -inline -not -glob [split [::test::read_file $changes] \n] {#*}] eq [concat $reference {{}}]}]

    # Explicit zero in a fresh session
    set options [stage_options stage_margin single_clock -hold_margin 0.10 -hold_margin_stage 0]
    set out [file join $::test::work explicit reorder]
    lset options end-4 $out
    lappend results [::test::child explicit $stitched [list apply {{options out reference} {
        ::test::escan_ok reorder {*}$options
        set lines [lsearch -all -inline -not -glob [split [::test::read_file [file join $out reorder.changes.tcl]] \n] {#*}]
        expr {$lines eq [concat $reference {{}}]}
    }} $options $out $reference]]
    set results
} -result {1 1}

test hold_margin_stage_bad_values {a per-stage figure that is negative, not a number or not finite is an option error and leaves the database as it was} -body {
    ::test::stitch_case stage_margin stage_margin
    set problems {}
    foreach value {-0.01 abc 0.05ns Inf NaN} {
        lappend problems {*}[option_refused -hold_margin_stage $value {*}[stage_options stage_margin single_clock]]
    }
    set problems
} -result {}

test hold_margin_not_finite {a base margin that is not finite is an option error and leaves the database as it was} -body {
    ::test::stitch_case stage_margin stage_margin
    set problems {}
    foreach value {Inf NaN} {
        lappend problems {*}[option_refused -hold_margin $value {*}[stage_options stage_margin single_clock]]
    }
    set problems
} -result {}

test hold_margin_stage_report_lines {the reorder report states both margins, counts the links by stages and lists each link with hold cells, and the JSON gives the same} -body {
    ::test::stitch_case stage_margin stage_margin
    set stitch_json [::test::report_json stitch]
    ::test::escan_ok reorder {*}[stage_options stage_margin single_clock -hold_margin 0.02 -hold_margin_stage 0.05]
    set text [reorder_text]
    set json [reorder_json]
    set links [chain_links [::test::spec stage_margin]]
    set problems {}

    # Text report
    set lines [split $text \n]
    foreach line [list "Hold margin 0.020 ns plus 0.050 ns for each clock stage" "Scan links by clock stages" \
                      "Links with hold cells: [llength [held_links $links]]"] {
        if {$line ni $lines} {
            lappend problems "no line '$line'"
        }
    }
    set expected [expected_rows $links 0.02 0.05]
    if {[stage_rows $text] ne $expected} {
        lappend problems "rows [stage_rows $text], not $expected"
    }
    foreach link [held_links $links] {
        set line [format "  %s from %s: %d stages, margin %.3f ns, %d hold cells" [dict get $link endpoint] \
                      [dict get $link launch] [dict get $link stages] [expr {0.02 + 0.05 * [dict get $link stages]}] \
                      [llength [dict get $link hold_cells]]]
        # Take a count of one in the singular as well
        set forms [list $line [string map {{ stages,} { stage,}} $line] [string map {{ cells} { cell}} $line] \
                       [string map {{ stages,} { stage,} { cells} { cell}} $line]]
        if {![llength [lmap form $forms { if {$form ni $lines} continue; set form }]]} {
            lappend problems "no line '$line'"
        }
    }

    # JSON
    set margins [dict get $json hold_margin]
    if {abs([dict get $margins base_ns] - 0.02) > 1e-9 || abs([dict get $margins stage_ns] - 0.05) > 1e-9} {
        lappend problems "margins [dict get $margins base_ns] and [dict get $margins stage_ns]"
    }
    set json_rows [lmap row [dict get $margins stages] {
        list [dict get $row stages] [dict get $row links] [format %.3f [dict get $row margin_ns]]
    }]
    if {$json_rows ne $expected} {
        lappend problems "JSON rows $json_rows, not $expected"
    }
    set json_links [lmap entry [dict get $margins links] {
        list [dict get $entry endpoint] [dict get $entry launch] [dict get $entry stages] [dict get $entry hold_cells]
    }]
    set traced [lmap link [held_links $links] {
        list [dict get $link endpoint] [dict get $link launch] [dict get $link stages] [dict get $link hold_cells]
    }]
    if {$json_links ne $traced} {
        lappend problems "JSON links $json_links, not $traced"
    }
    if {[dict get $stitch_json hold_margin] ne "null"} {
        lappend problems "stitch gives hold_margin [dict get $stitch_json hold_margin], not null"
    }
    list [llength [held_links $links]] $problems
} -result {1 {}}

test hold_margin_stage_counts_trees {the stage counts of the report follow the netlist across clock gates, inverted branches, lockup latches and two trees} -body {
    ::test::stitch_case two_gates two_gates
    ::test::escan_ok reorder {*}[stage_options two_gates two_gates -hold_margin_stage 0.001]
    set links [chain_links [::test::spec two_gates]]
    set across 0
    set latched 0
    foreach link $links {
        if {[string match escan_lockup_*/D [dict get $link endpoint]]} {
            incr latched
        }
        if {![dict get $link meet]} {
            incr across
        }
    }
    ::test::expect {$latched > 0} "the case's chain has no lockup latch"
    ::test::expect {$across > 0} "the case's chain has no link between trees"
    set expected [expected_rows $links 0.05 0.001]
    set found [stage_rows [reorder_text]]
    expr {$found eq $expected ? "same" : "report $found, traced $expected"}
} -result same

test hold_margin_stage_counts_branches {the stage counts of the report take the larger side where both registers sit below the common net, on a tree of buffers, inverters and nested clock gates} -body {
    ::test::stitch_case clocks clocks
    ::test::escan_ok reorder {*}[stage_options clocks two_gates -hold_margin_stage 0.001]
    set links [chain_links [::test::spec clocks]]
    set both [lmap link $links {
        lassign [dict get $link sides] launch capture
        if {$launch eq "" || $launch == 0 || $capture == 0} continue
        dict get $link endpoint
    }]
    ::test::expect {[llength $both] > 0} "no link of the case has stages on both sides of its common net"
    set expected [expected_rows $links 0.05 0.001]
    set found [stage_rows [reorder_text]]
    expr {$found eq $expected ? "same" : "report $found, traced $expected"}
} -result same

test hold_margin_stage_link_cost_deep {the searches price each link of the final chains at the margin that the hold repair gives its endpoint, on a capture branch three buffers deep} -body {
    ::test::stitch_case stage_margin stage_margin
    ::test::escan_ok reorder {*}[stage_options stage_margin single_clock -hold_margin 0.02 -hold_margin_stage 0.05]
    lassign [cost_margin_problems 0.02] staged problems
    ::test::expect {$staged > 0} "no link of the case has clock stages"
    set problems
} -result {}

test hold_margin_stage_link_cost_trees {the searches price each link of the final chains at the margin that the hold repair gives its endpoint, across clock gates, lockup latches and two trees} -body {
    ::test::stitch_case two_gates two_gates
    ::test::escan_ok reorder {*}[stage_options two_gates two_gates -hold_margin_stage 0.03]
    lassign [cost_margin_problems 0.05] staged problems
    ::test::expect {$staged > 0} "no link of the case has clock stages"
    set problems
} -result {}

::test::finish
