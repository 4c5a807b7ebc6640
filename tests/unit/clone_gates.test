# Gate cloning

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Regions worked out by hand from each case's clock-pin coordinates: for each
# gate, its regions in cut order, the region that keeps the gate, and the
# clones of the other regions in K order.
set split_regions {
    u_cg_a {{{a0 a1 a2 a3 a4 a5} {b0 b1 b2} {c0 c1 c2}} 2 {escan_cg_0 escan_cg_1}}
    u_cg_b {{{d0 d2} {d1 d3}} 0 {escan_cg_2}}
}
set pair_regions {
    u_cg {{{g0 g1 g2 g3} {g4 g5 g6 g7}} 0 {escan_cg_0}}
}
set lockup_regions {
    u_cg_a {{{a0 a1 a2 a3} {a4 a5 a6 a7}} 0 {escan_cg_0}}
}

# Write a case's chain specification with extra lines added
proc clone_spec {case line {name chains.tcl}} {
    set text [::test::read_file [::test::spec $case]]
    return [::test::write_file $name "$text\n$line\n"]
}

# Open a case and stitch it with a clone_gates line
proc stitch_clones {case line} {
    ::test::case_open $case
    set ::test::before [::test::db_dump]
    puts "stitching $case with '$line'"
    ::test::stitch [clone_spec $case $line]
}

# Signal pins of an instance by direction, each with its net
proc signal_pins {name direction} {
    set pins {}
    foreach iterm [[::test::inst $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [list [$mterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    return [lsort $pins]
}

proc output_net {name} {
    return [lindex [signal_pins $name OUTPUT] 0 1]
}

# Cells clocked by a gate's output net, and any other load on it but the
# gate pins of lockup latches, which stitching puts on the launching clock
proc clocked_by {gate} {
    set net [output_net $gate]
    if {$net eq ""} {
        return "nothing, its output is open"
    }
    set cells {}
    foreach load [::test::net_loads $net] {
        lassign $load cell pin
        if {[regexp {^escan_lockup_[0-9]+$} $cell] && $pin eq "GATE_N"} {
            continue
        }
        lappend cells [expr {$pin eq "CLK" ? $cell : "$cell/$pin"}]
    }
    return [lsort $cells]
}

proc clone_insts {} {
    set names {}
    foreach inst [[::test::block] getInsts] {
        if {[string match escan_cg_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Centroid of the cells' clock pins in database units
proc clock_centroid {cells} {
    set dbu [[::test::block] getDefUnits]
    set x 0.0
    set y 0.0
    foreach cell $cells {
        lassign [::test::pin_xy $cell CLK] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $cells]
    return [list [expr {$x / $count * $dbu}] [expr {$y / $count * $dbu}]]
}

# Check each region against its owner, the gate or its clone. A clone may sit
# one database unit off the centroid, since inst_place takes whole units.
proc clone_problems {expected} {
    set problems {}
    set all_names {}
    foreach {gate entry} $expected {
        lassign $entry regions keeper names
        lappend all_names {*}$names
        set index 0
        set next 0
        foreach cells $regions {
            if {$index == $keeper} {
                set owner $gate
            } else {
                set owner [lindex $names $next]
                incr next
            }
            incr index
            if {[[::test::block] findInst $owner] eq "NULL"} {
                lappend problems "clone $owner of $gate is missing"
                continue
            }
            if {[clocked_by $owner] ne [lsort $cells]} {
                lappend problems "$owner clocks [clocked_by $owner], not $cells"
            }
            if {$owner eq $gate} {
                continue
            }

            # Compare the clone with its gate
            regexp {^escan_cg_([0-9]+)$} $owner -> number
            if {[output_net $owner] ne "escan_gclk_$number"} {
                lappend problems "$owner drives '[output_net $owner]', not escan_gclk_$number"
            }
            if {[::test::master_of $owner] ne [::test::master_of $gate]} {
                lappend problems "$owner is a [::test::master_of $owner], $gate a [::test::master_of $gate]"
            }
            if {[signal_pins $owner INPUT] ne [signal_pins $gate INPUT]} {
                lappend problems "$owner inputs are [signal_pins $owner INPUT], $gate has [signal_pins $gate INPUT]"
            }
            set inst [::test::inst $owner]
            lassign [$inst getLocation] x y
            lassign [clock_centroid $cells] cx cy
            if {abs($x - $cx) > 1.0 || abs($y - $cy) > 1.0} {
                lappend problems "$owner is at $x $y, the centroid of its cells is [format {%.1f %.1f} $cx $cy]"
            }
            if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ne "PLACED"} {
                lappend problems "$owner is [$inst getOrient] [$inst getPlacementStatus], not R0 PLACED"
            }
        }
    }
    if {[clone_insts] ne [lsort -dictionary $all_names]} {
        lappend problems "the design holds clones [clone_insts], not [lsort -dictionary $all_names]"
    }
    return $problems
}

# Chain checks that allow the clock moves and new names of cloning
proc chain_problems {case moved} {
    set problems {}
    foreach problem [::test::stitch_problems [::test::spec $case] $::test::before] {
        if {[regexp {^connection changed: pin (\S+) CLK \S+$} $problem -> cell] && $cell in $moved} {
            continue
        }
        if {[regexp {^new (instance escan_cg|net escan_gclk)_[0-9]+ does not carry a tool name$} $problem]} {
            continue
        }
        lappend problems $problem
    }
    return $problems
}

proc moved_cells {expected} {
    set moved {}
    foreach {gate entry} $expected {
        lassign $entry regions keeper
        set index 0
        foreach cells $regions {
            if {$index != $keeper} {
                lappend moved {*}$cells
            }
            incr index
        }
    }
    return $moved
}

# Gating groups that make more than one run on their chains
proc run_problems {chains} {
    set runs [dict create]
    foreach chain $chains {
        set previous ""
        foreach cell [::test::chain_cells $chain] {
            set key [::test::clock_key $cell]
            set group ""
            if {[dict get $key gate] ne ""} {
                set group "[dict get $key gate] [dict get $key edge]"
                if {$group ne $previous} {
                    dict incr runs $group
                }
            }
            set previous $group
        }
    }
    set problems {}
    dict for {group count} $runs {
        if {$count > 1} {
            lappend problems "gating group $group makes $count runs"
        }
    }
    return $problems
}

# Links between cells of different nearest gates, counted on the netlist
proc netlist_gate_changes {chain} {
    set count 0
    set previous ""
    foreach cell [::test::chain_cells $chain] {
        set gate [dict get [::test::clock_key $cell] gate]
        if {$previous ne "" && $gate ne $previous_gate} {
            incr count
        }
        set previous $cell
        set previous_gate $gate
    }
    return $count
}

# Report entries of the clones list, by gate
proc report_clones {} {
    set result [dict create]
    foreach item [dict get [::test::report_json] clones] {
        dict set result [dict get $item gate] $item
    }
    return $result
}

# Specification values

# Check that a bad clone_gates line is a spec error that leaves the database
# untouched, and that a good line on the same case is accepted
proc spec_boundary {bad good} {
    ::test::case_open clone_pair
    puts "trying '$bad'"
    set problems [::test::input_error spec stitch {*}[::test::stitch_options [clone_spec clone_pair $bad bad.tcl]]]
    puts "trying '$good'"
    set outcome [::test::escan_run stitch {*}[::test::stitch_options [clone_spec clone_pair $good good.tcl]]]
    if {[dict get $outcome code] != 0} {
        lappend problems "'$good' was refused: [dict get $outcome result]"
    }
    return $problems
}

test clone_spec_span_zero {a span of 0 is a spec error, and a span of 0.5 is accepted} -body {
    spec_boundary "clone_gates 0 2" "clone_gates 0.5 2"
} -result {}

test clone_spec_span_negative {a negative span is a spec error} -body {
    spec_boundary "clone_gates -10 2" "clone_gates 10 2"
} -result {}

test clone_spec_span_not_a_number {a span that is not a number is a spec error} -body {
    spec_boundary "clone_gates wide 2" "clone_gates 100 2"
} -result {}

test clone_spec_min_flops_zero {a MIN_FLOPS of 0 is a spec error, and 1 is accepted} -body {
    spec_boundary "clone_gates 100 0" "clone_gates 100 1"
} -result {}

test clone_spec_min_flops_fraction {a MIN_FLOPS that is not an integer is a spec error} -body {
    spec_boundary "clone_gates 100 2.5" "clone_gates 100 2"
} -result {}

test clone_spec_min_flops_not_a_number {a MIN_FLOPS that is not a number is a spec error} -body {
    spec_boundary "clone_gates 100 few" "clone_gates 100 2"
} -result {}

test clone_spec_too_many_arguments {clone_gates with three arguments is a spec error} -body {
    spec_boundary "clone_gates 100 2 3" "clone_gates 100 2"
} -result {}

test clone_spec_no_argument {clone_gates without a span is a spec error} -body {
    spec_boundary "clone_gates" "clone_gates 100"
} -result {}

test clone_spec_given_twice {clone_gates given twice is a spec error} -body {
    spec_boundary "clone_gates 100 2\nclone_gates 100 2" "clone_gates 100 2"
} -result {}

# Without clone_gates

test clone_none_without_clone_gates {without clone_gates no gate is cloned and the report says so} -body {
    ::test::stitch_case clone_split clone_split
    set json [::test::report_json]
    set nets [lsearch -all -inline [lmap net [[::test::block] getNets] {$net getName}] escan_gclk_*]
    list [clone_insts] $nets [dict get $json clones] [dict get $json totals gate_clones] \
        [dict get $json spec clone_gates]
} -result {{} {} {} 0 null}

# Bisection

test clone_regions_by_median_bisection {each gate's cells are cut into the regions worked out by hand, a tie on the cut taken by name} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set members {}
    foreach owner {u_cg_a escan_cg_0 escan_cg_1 u_cg_b escan_cg_2 u_cg_c} {
        lappend members $owner [expr {[[::test::block] findInst $owner] eq "NULL" ? "missing" : [clocked_by $owner]}]
    }
    set members
} -result {u_cg_a {c0 c1 c2} escan_cg_0 {a0 a1 a2 a3 a4 a5} escan_cg_1 {b0 b1 b2} u_cg_b {d0 d2} escan_cg_2 {d1 d3} u_cg_c {e0 e1 e2}}

# Each gate is placed so that its origin and its centre, by straight or
# Manhattan distance, pick the same region
test clone_gate_kept_by_nearest_region {the region whose centroid is nearest the gate keeps it, also where that is not the first region} -body {
    stitch_clones clone_split "clone_gates 100 2"
    list [clocked_by u_cg_a] [clocked_by u_cg_b]
} -result {{c0 c1 c2} {d0 d2}}

test clone_names_in_gate_then_cut_order {clones are named escan_cg_K in gate-name order and then cut order, with nets escan_gclk_K} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set owners {}
    foreach name [clone_insts] {
        lappend owners $name [output_net $name] [lindex [clocked_by $name] 0]
    }
    set owners
} -result {escan_cg_0 escan_gclk_0 a0 escan_cg_1 escan_gclk_1 b0 escan_cg_2 escan_gclk_2 d1}

test clone_copies_master_and_inputs {each clone has its gate's master and every connected input of the gate on the same net} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set result {}
    foreach {gate name} {u_cg_a escan_cg_0 u_cg_a escan_cg_1 u_cg_b escan_cg_2} {
        lappend result [expr {[::test::master_of $name] eq [::test::master_of $gate]}] \
            [expr {[signal_pins $name INPUT] eq [signal_pins $gate INPUT]}]
    }
    list $result [signal_pins escan_cg_2 INPUT]
} -result {{1 1 1 1 1 1} {{CLK clk_m} {GATE enable_b} {SCE test_mode}}}

test clone_placed_at_region_centroid {each clone is placed R0 at the centroid of its region's clock pins} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set problems {}
    foreach {name cells} {escan_cg_0 {a0 a1 a2 a3 a4 a5} escan_cg_1 {b0 b1 b2} escan_cg_2 {d1 d3}} {
        set inst [::test::inst $name]
        lassign [$inst getLocation] x y
        lassign [clock_centroid $cells] cx cy
        puts "$name at $x $y, centroid [format {%.1f %.1f} $cx $cy]"

        # Allow one database unit, since inst_place takes whole units
        if {abs($x - $cx) > 1.0 || abs($y - $cy) > 1.0} {
            lappend problems "$name is at $x $y, not at [format {%.1f %.1f} $cx $cy]"
        }
        if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ne "PLACED"} {
            lappend problems "$name is [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    set problems
} -result {}

test clone_region_clocks_on_clone_net {every clock pin of a region is on its clone's net, and that net clocks nothing else} -body {
    stitch_clones clone_split "clone_gates 100 2"
    clone_problems $::split_regions
} -result {}

test clone_tall_gate_is_candidate {a gate whose cells spread taller than the span is cut across its height} -body {
    stitch_clones clone_pair "clone_gates 100 2"
    clone_problems $::pair_regions
} -result {}

# The reason of a gate that MIN_FLOPS keeps whole is not checked, because the
# reasons are named only for the three conditions
test clone_min_flops_stops_a_cut {a cut that would leave a half under MIN_FLOPS is not made, and a gate whose first cut is refused gets no clone} -body {
    stitch_clones clone_split "clone_gates 100 4"
    set entries [report_clones]
    list [clone_insts] [clocked_by escan_cg_0] [clocked_by u_cg_a] [clocked_by u_cg_b] \
        [dict get $entries u_cg_b regions] [dict get $entries u_cg_b clones]
} -result {escan_cg_0 {a0 a1 a2 a3 a4 a5} {b0 b1 b2 c0 c1 c2} {d0 d1 d2 d3} 1 {}}

test clone_min_flops_default_16 {without MIN_FLOPS a region needs 16 cells, so no gate of the case is cut} -body {
    stitch_clones clone_split "clone_gates 100"
    set entries [report_clones]
    list [clone_insts] [dict get [::test::report_json] spec clone_gates min_flops] \
        [lsort [dict keys $entries]] [dict get $entries u_cg_a regions] [dict get $entries u_cg_a clones]
} -result {{} 16 {u_cg_a u_cg_b} 1 {}}

test clone_narrow_gate_no_candidate {a gate whose cells lie within the span is no candidate and is not listed} -body {
    stitch_clones clone_split "clone_gates 100 2"
    list [lsort [dict keys [report_clones]]] [clocked_by u_cg_c]
} -result {{u_cg_a u_cg_b} {e0 e1 e2}}

# Conditions

# Stitch the case of gates that must stay whole, and describe one of them:
# its report entry, and the clock pins of its cells that changed
proc kept_gate {gate} {
    ::test::case_open clone_keep
    set cells {}
    foreach cell [::test::scan_cells] {
        if {[dict get [::test::clock_key $cell] gate] eq $gate} {
            lappend cells $cell
        }
    }
    ::test::expect {[llength $cells] > 0} "$gate clocks scan cells in the case"
    set ::test::before [::test::db_dump]
    puts "stitching clone_keep, watching $gate and $cells"
    ::test::stitch [clone_spec clone_keep "clone_gates 100 2"]
    set entries [report_clones]
    if {![dict exists $entries $gate]} {
        return "$gate is not listed in clones"
    }
    set entry [dict get $entries $gate]
    set changed [::test::dump_diff [clock_lines $::test::before $cells] [clock_lines [::test::db_dump] $cells]]
    list [dict get $entry reason] [dict get $entry clones] [dict get $entry regions] $changed
}

# Clock-pin lines of the given cells in a dump
proc clock_lines {dump cells} {
    set lines {}
    foreach line $dump {
        if {[lindex $line 0] eq "pin" && [lindex $line 1] in $cells && [lindex $line 2] eq "CLK"} {
            lappend lines $line
        }
    }
    return $lines
}

# A gate that stays whole keeps one region, so its entry counts one
test clone_keep_gate_driving_inverter {a gate that also drives an inverter stays whole with the reason drives other loads} -body {
    kept_gate u_cg_inv
} -result {{drives other loads} {} 1 {}}

test clone_keep_gate_driving_plain_flop {a gate that also drives a plain flop stays whole with the reason drives other loads} -body {
    kept_gate u_cg_plain
} -result {{drives other loads} {} 1 {}}

test clone_keep_gate_with_excluded_cell {a gate with an excluded scan cell stays whole with the reason excluded scan cell} -body {
    kept_gate u_cg_excl
} -result {{excluded scan cell} {} 1 {}}

test clone_keep_dont_touch_gate {a dont-touch gate stays whole with the reason dont-touch} -body {
    kept_gate u_cg_dt
} -result {dont-touch {} 1 {}}

test clone_keep_gate_with_dont_touch_net {a gate with a dont-touch net on a pin stays whole with the reason dont-touch} -body {
    kept_gate u_cg_dtnet
} -result {dont-touch {} 1 {}}

test clone_keep_gate_with_dont_touch_flop {a gate with a dont-touch scan cell behind it stays whole with the reason dont-touch} -body {
    kept_gate u_cg_dtflop
} -result {dont-touch {} 1 {}}

test clone_keep_other_gates_cloned {beside the gates that stay whole, the one gate that qualifies is cloned and the chains pass their checks} -body {
    stitch_clones clone_keep "clone_gates 100 2"
    set json [::test::report_json]
    list [clone_problems {u_cg_ok {{{k0 k1} {k2 k3}} 0 {escan_cg_0}}}] [dict get $json totals gate_clones] \
        [chain_problems clone_keep {k2 k3}]
} -result {{} 1 {}}

# Gating groups after cloning

test clone_regions_contiguous_on_one_chain {each region is a gating group of its own, in one run on one chain, and the chains pass their checks} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set chains [::test::traced [::test::spec clone_split]]
    list [chain_problems clone_split [moved_cells $::split_regions]] [run_problems $chains]
} -result {{} {}}

test clone_gate_changes_between_regions {a link between two regions of one gate counts as a gate change} -body {
    stitch_clones clone_pair "clone_gates 100 2"
    set json [::test::report_json]
    set chain [lindex [::test::traced [::test::spec clone_pair]] 0]
    list [netlist_gate_changes $chain] [dict get $json totals gate_changes] \
        [dict get [lindex [dict get $json chains] 0] gate_changes] [run_problems [list $chain]]
} -result {1 1 1 {}}

test clone_gate_changes_match_netlist {the report's gate changes agree with the netlist on every chain of the split case} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set json [::test::report_json]
    set problems {}
    set total 0
    foreach chain [::test::traced [::test::spec clone_split]] figures [dict get $json chains] {
        set count [netlist_gate_changes $chain]
        incr total $count
        if {[dict get $figures gate_changes] != $count} {
            lappend problems "[dict get $figures name] reports [dict get $figures gate_changes], the netlist has $count"
        }
    }
    if {[dict get $json totals gate_changes] != $total} {
        lappend problems "totals report [dict get $json totals gate_changes], the netlist has $total"
    }
    set problems
} -result {}

test clone_lockup_gate_on_clone_net {a lockup latch after a moved cell takes its gate pin from the clone's net} -body {
    stitch_clones clone_lockup "clone_gates 100 2"
    set chain [lindex [::test::traced [::test::spec clone_lockup]] 0]
    set latches {}
    foreach link [::test::chain_links $chain] {
        lassign $link launch capture between
        if {$launch eq "a7"} {
            set latches $between
        }
    }
    list [llength $latches] [lmap latch $latches {::test::net_of $latch GATE_N}] \
        [clone_problems $::lockup_regions] [chain_problems clone_lockup [moved_cells $::lockup_regions]]
} -result {1 escan_gclk_0 {} {}}

# Change list and journal

test clone_change_list_holds_clone_edits {the change list creates, places and connects each clone and moves its cells' clock pins} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set primitives [dict get [::changes::read [::test::out_file stitch.changes.tcl]] primitives]
    set missing {}
    foreach {gate name number cells} {
        u_cg_a escan_cg_0 0 {a0 a1 a2 a3 a4 a5}
        u_cg_a escan_cg_1 1 {b0 b1 b2}
        u_cg_b escan_cg_2 2 {d1 d3}
    } {
        set wanted [list [list inst_create $name sg13g2_slgcp_1] [list net_create escan_gclk_$number] \
                        [list pin_connect $name GCLK escan_gclk_$number]]
        foreach pin [signal_pins $gate INPUT] {
            if {[lindex $pin 1] ne ""} {
                lappend wanted [list pin_connect $name {*}$pin]
            }
        }
        foreach cell $cells {
            lappend wanted [list pin_disconnect $cell CLK] [list pin_connect $cell CLK escan_gclk_$number]
        }
        foreach primitive $wanted {
            if {[lsearch -exact $primitives $primitive] < 0} {
                lappend missing $primitive
            }
        }

        # Find the placement within one database unit of the centroid
        lassign [clock_centroid $cells] cx cy
        set placed [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $primitives inst_place] $name]
        if {[llength $placed] != 1} {
            lappend missing "one inst_place of $name, found [llength $placed]"
        } else {
            lassign [lindex $placed 0] kind inst x y orient
            if {abs($x - $cx) > 1.0 || abs($y - $cy) > 1.0 || $orient ne "R0"} {
                lappend missing "inst_place $name near [format {%.0f %.0f} $cx $cy] R0, found $x $y $orient"
            }
        }
    }
    set missing
} -result {}

test clone_replay_gives_same_netlist {replaying the change list on the start database gives the netlist and placement of the stitch, clones included} -body {
    ::test::case_open clone_split
    set start [::test::save_db start.odb]
    ::test::stitch [clone_spec clone_split "clone_gates 100 2"]
    set stitched [::test::db_dump]
    set changes [::test::out_file stitch.changes.tcl]
    set replayed [::test::child replay $start [list apply {{changes} {
        ::test::escan_ok replay $changes
        ::test::db_dump
    }} $changes]]
    list [llength [clone_insts]] [::test::dump_diff $stitched $replayed]
} -result {3 {}}

# Count a stitch's edit calls in a child session and note the calls that
# name a clone or its net, then force a failure at the chosen call here
proc clone_failure {choose} {
    ::test::case_open clone_split
    set start [::test::save_db start.odb]
    set spec [clone_spec clone_split "clone_gates 100 2"]
    lassign [::test::child probe $start [string map [list SPEC $spec] {
        proc clone_call {command args} {
            incr ::clone_count
            if {[regexp {escan_(cg|gclk)_[0-9]+} $command]} {
                lappend ::clone_calls $::clone_count
            }
        }
        set ::clone_count 0
        set ::clone_calls {}
        ::test::trace_edits 0
        foreach command $::test::edit_commands {
            if {[llength [info commands $command]]} {
                trace add execution $command enter clone_call
            }
        }
        ::test::stitch SPEC
        list $::test::edit_calls $::clone_calls
    }]] calls clone_calls
    if {[llength $clone_calls] == 0} {
        error "no edit call of the $calls traced names a clone or its net"
    }
    set at [expr {min($calls, [apply [list {calls last} $choose] $calls [lindex $clone_calls end]])}]
    puts "forcing a failure at edit call $at of $calls, the last clone call being [lindex $clone_calls end]"

    set before [::test::db_dump]
    ::test::trace_edits $at
    set outcome [::test::escan_run stitch {*}[::test::stitch_options $spec]]
    set ::test::fail_at 0
    set problems {}
    if {[dict get $outcome code] != 1} {
        lappend problems "stitch did not fail"
    }
    if {$::test::edit_calls < $at} {
        lappend problems "the forced failure was not reached"
    }
    set difference [::test::dump_diff $before [::test::db_dump]]
    if {[llength $difference]} {
        lappend problems "[llength $difference] lines differ after the undo: [lrange $difference 0 5]"
    }
    return $problems
}

test clone_undo_after_clone_edits {a failure at the first traced edit call after the last one that names a clone undoes the clones too} -body {
    clone_failure {expr {$last + 1}}
} -result {}

test clone_undo_at_last_edit {a failure at the last edit call of a stitch with clones leaves the database as it was} -body {
    clone_failure {expr {$calls}}
} -result {}

# Shift testbench

test clone_shift_split {the chains of the split case, with three clones, shift end to end} -body {
    stitch_clones clone_split "clone_gates 100 2"
    ::test::expect {[llength [clone_insts]] == 3} "three clones before the testbench runs"
    ::test::shift_bench [::test::spec clone_split] [::test::out_file stitch.scandef]
} -result {0 {SHIFT PASS}}

test clone_shift_lockup {a chain whose lockup latch follows a moved cell shifts end to end} -body {
    stitch_clones clone_lockup "clone_gates 100 2"
    ::test::expect {[llength [clone_insts]] == 1} "one clone before the testbench runs"
    ::test::shift_bench [::test::spec clone_lockup] [::test::out_file stitch.scandef]
} -result {0 {SHIFT PASS}}

# Report, SCANDEF and model

test clone_report_keys {the report holds clones with their keys, totals.gate_clones and spec.clone_gates} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set json [::test::report_json]
    set missing {}
    foreach item [dict get $json clones] {
        foreach key {gate cells regions clones reason} {
            if {![dict exists $item $key]} {
                lappend missing "clones item lacks $key"
            }
        }
    }
    foreach path {{totals gate_clones} {spec clone_gates span_um} {spec clone_gates min_flops}} {
        if {![dict exists $json {*}$path]} {
            lappend missing "report lacks [join $path .]"
        }
    }
    list [llength [dict get $json clones]] $missing
} -result {2 {}}

# The entry's cells and regions are read as counts, and clones as names
test clone_report_values {the report's clone entries, count and spec values agree with the stitch} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set json [::test::report_json]
    set entries [report_clones]
    set result {}
    foreach gate {u_cg_a u_cg_b} {
        set entry [dict get $entries $gate]
        lappend result [lmap key {cells regions clones reason} {dict get $entry $key}]
    }
    set spec [dict get $json spec clone_gates]
    lappend result [dict get $json totals gate_clones] \
        [expr {[dict get $spec span_um] == 100}] [dict get $spec min_flops]
} -result {{12 3 {escan_cg_0 escan_cg_1} null} {4 2 escan_cg_2 null} 3 1 2}

test clone_scandef_matches_netlist {the SCANDEF of a stitch with clones matches the netlist and keeps each cell's clock key} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set read [::test::read_spec [::test::spec clone_split]]
    ::test::scandef_problems [::scandef::read [::test::out_file stitch.scandef]] \
        [dict get $read in] [dict get $read out] [dict get $read max_length] [dict get $read segments]
} -result {}

# Check is given the same chain specification as the stitch, clone_gates included
test clone_check_passes {escan check passes on a stitch with clones} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set outcome [::test::escan_run check -spec [clone_spec clone_split "clone_gates 100 2"] \
        -scandef [::test::out_file stitch.scandef] -slow_liberty [::test::slow_libs] \
        -fast_liberty [::test::fast_libs] -out [file join $::test::work check]]
    list [dict get $outcome code] [expr {[dict get $outcome code] == 0 ? [dict get $outcome result pass] : ""}]
} -result {0 1}

test clone_model_regions {the model holds each divided gate's regions, the gate's own first, its clones, and each moved cell's clone and net} -body {
    stitch_clones clone_split "clone_gates 100 2"
    set regions [lmap region $::escan::model::clone(u_cg_a,regions) {lsort [::test::model_names $region]}]
    list $regions $::escan::model::clone(u_cg_a,names) $::escan::model::clone(u_cg_b,names) \
        [::test::model_cell a0 gate] [::test::model_cell a0 clock] [::test::model_cell c0 gate] \
        [lsort $::escan::model::gates]
} -result {{{c0 c1 c2} {a0 a1 a2 a3 a4 a5} {b0 b1 b2}} {escan_cg_0 escan_cg_1} escan_cg_2 escan_cg_0 escan_gclk_0 u_cg_a {escan_cg_0 escan_cg_1 escan_cg_2 u_cg_a u_cg_b u_cg_c}}

# Checks of these checks

test clone_checks_catch_bad_clones {the clone checks pass on a clone made by hand and catch a misplaced clone and a cell left behind} -body {
    ::test::case_open clone_pair
    lassign [clock_centroid {g4 g5 g6 g7}] cx cy
    set lines [list "escan::replay::begin clone_pair 1000" \
                   "escan::replay::inst_create escan_cg_0 sg13g2_slgcp_1" \
                   "escan::replay::inst_place escan_cg_0 [expr {round($cx)}] [expr {round($cy)}] R0" \
                   "escan::replay::net_create escan_gclk_0"]
    foreach pin [signal_pins u_cg INPUT] {
        lappend lines "escan::replay::pin_connect escan_cg_0 [join $pin]"
    }
    lappend lines "escan::replay::pin_connect escan_cg_0 GCLK escan_gclk_0"
    foreach cell {g4 g5 g6 g7} {
        lappend lines "escan::replay::pin_disconnect $cell CLK" "escan::replay::pin_connect $cell CLK escan_gclk_0"
    }
    lappend lines "escan::replay::end [expr {[llength $lines] - 1}]"
    ::test::escan_ok replay [::test::write_file hand.changes.tcl [join $lines \n]\n]
    set good [clone_problems $::pair_regions]

    # Move the clone by 2 um and put g7 back on the gate
    set inst [::test::inst escan_cg_0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2000}] $y
    [::test::iterm g7 CLK] disconnect
    [::test::iterm g7 CLK] connect [[::test::block] findNet gclk]
    set bad [clone_problems $::pair_regions]
    list $good [llength $bad] [string match "*escan_cg_0 is at*" $bad] [string match "*u_cg clocks*g7*" $bad]
} -result {{} 3 1 1}

::test::finish
