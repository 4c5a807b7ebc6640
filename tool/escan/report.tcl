# Text and JSON reports

namespace eval ::escan::report {}

# JSON values

proc ::escan::report::Text {text} {
    set text [string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t \b \\b \f \\f} $text]
    set result ""
    foreach char [split $text ""] {
        if {[scan $char %c] < 0x20} {
            append result [format \\u%04x [scan $char %c]]
        } else {
            append result $char
        }
    }
    return "\"$result\""
}

proc ::escan::report::Number {value {digits 3}} {
    if {![string is double -strict $value] || [string is entier -strict $value]} {
        if {[string is entier -strict $value]} {
            return $value
        }
        return null
    }
    if {$value != $value || abs($value) == Inf} {
        return null
    }
    return [format %.${digits}f $value]
}

proc ::escan::report::Nullable {text} {
    return [expr {$text eq "" ? "null" : [Text $text]}]
}

proc ::escan::report::Object {pairs {indent ""}} {
    if {[llength $pairs] == 0} {
        return "{}"
    }
    set inner "$indent  "
    set items {}
    foreach {key value} $pairs {
        lappend items "$inner[Text $key]: $value"
    }
    return "\{\n[join $items ",\n"]\n$indent\}"
}

proc ::escan::report::Array {values {indent ""}} {
    if {[llength $values] == 0} {
        return "\[\]"
    }
    set inner "$indent  "
    return "\[\n$inner[join $values ",\n$inner"]\n$indent\]"
}

# Chain figures

proc ::escan::report::Model {name {default ""}} {
    if {[info exists ::escan::model::$name]} {
        return [set ::escan::model::$name]
    }
    return $default
}

proc ::escan::report::ChainFigures {index unit_of} {
    upvar #0 ::escan::model::cell cell
    upvar #0 ::escan::model::chain chain

    set length 0
    set latches 0
    set units {}
    set sections {}
    set key ""
    set from in:$index
    set cost 0.0
    set manhattan 0.0
    set gate_changes 0
    foreach element $chain($index,elements) {
        if {[lindex $element 0] eq "latch"} {
            incr latches
            continue
        }
        set id [lindex $element 1]
        incr length
        if {[dict exists $unit_of $id]} {
            dict set units [dict get $unit_of $id] 1
        } else {
            dict set units cell:$id 1
        }
        if {$cell($id,key) ne $key} {
            set key $cell($id,key)
            lappend sections [list $key 0]
        }
        lset sections end 1 [expr {[lindex $sections end 1] + 1}]
        set cost [expr {$cost + [::escan::cost::link $from $id]}]
        set manhattan [expr {$manhattan + [::escan::cost::manhattan $from $id]}]

        # Count links whose shift hold depends on the skew between gated branches
        if {[string is entier -strict $from] && $cell($from,gate) ne $cell($id,gate)} {
            incr gate_changes
        }
        set from $id
    }
    set cost [expr {$cost + [::escan::cost::link $from out:$index]}]
    set manhattan [expr {$manhattan + [::escan::cost::manhattan $from out:$index]}]

    set hold 0
    if {[info exists chain($index,hold_cells)]} {
        set hold [llength $chain($index,hold_cells)]
    }
    return [dict create name chain$index scan_in $chain($index,in) \
        scan_out $chain($index,out) length $length units [dict size $units] \
        sections $sections crossings [expr {max(0, [llength $sections] - 1)}] \
        lockup_latches $latches hold_cells $hold gate_changes $gate_changes \
        cost_um $cost manhattan_um $manhattan over_limit ""]
}

# Collect every figure once for both files
proc ::escan::report::Collect {command} {
    upvar #0 ::escan::model::cell cell
    upvar #0 ::escan::model::unit unit

    set unit_of {}
    for {set index 0} {$index < [Model units 0]} {incr index} {
        if {[info exists unit($index,cells)]} {
            foreach id $unit($index,cells) {
                dict set unit_of $id $index
            }
        }
    }

    # Gather the chains and the open items
    set open [Model open {}]
    set over {}
    foreach item $open {
        if {[dict get $item kind] eq "over_limit"} {
            dict set over [dict get $item object] [dict get $item reason]
        }
    }
    set limit [Model max_length 0]
    set chains {}
    set gates {}
    for {set index 0} {$index < [Model chains 0]} {incr index} {
        set figures [ChainFigures $index $unit_of]
        set name [dict get $figures name]
        if {[dict get $figures length] > $limit} {
            if {[dict exists $over $name]} {
                set reason [dict get $over $name]
            } elseif {[dict exists $over $index]} {
                set reason [dict get $over $index]
            } else {
                set reason "[dict get $figures length] flops, over the maximum\
                    length of $limit"
                lappend open [dict create kind over_limit object $name \
                    reason $reason]
            }
            dict set figures over_limit $reason
        }
        lappend chains $figures
    }

    # Count the cells
    set excluded {}
    for {set id 0} {$id < [Model cells 0]} {incr id} {
        if {$cell($id,excluded)} {
            lappend excluded [list $cell($id,name) $cell($id,reason)]
        } elseif {$cell($id,gate) ne ""} {
            dict set gates $cell($id,gate) 1
        }
    }

    set totals [dict create scan_cells [Model cells 0] chained 0 \
        excluded [llength $excluded] chains [llength $chains] \
        min_length "" max_length "" lockup_latches 0 hold_cells 0 \
        crossings 0 gate_changes 0 cost_um 0.0 manhattan_um 0.0 units [Model units 0] \
        gating_groups [dict size $gates] segments [llength [Model segments {}]] \
        edits [::escan::journal::count] gate_clones 0 \
        hold_cells_added [Model hold_added 0] \
        hold_cells_removed [llength [Model removed_hold {}]]]
    set clones [Model clones {}]
    foreach entry $clones {
        dict incr totals gate_clones [llength [dict get $entry clones]]
    }
    foreach figures $chains {
        set length [dict get $figures length]
        dict incr totals chained $length
        foreach key {lockup_latches hold_cells crossings gate_changes} {
            dict incr totals $key [dict get $figures $key]
        }
        foreach key {cost_um manhattan_um} {
            dict set totals $key [expr {[dict get $totals $key]
                + [dict get $figures $key]}]
        }
        if {[dict get $totals min_length] eq ""
                || $length < [dict get $totals min_length]} {
            dict set totals min_length $length
        }
        if {[dict get $totals max_length] eq ""
                || $length > [dict get $totals max_length]} {
            dict set totals max_length $length
        }
    }

    set spec [Model spec {}]
    set settings {}
    foreach key {chains max_length scan_enable test_mode test_clock} {
        dict set settings $key [expr {[dict exists $spec $key]
            ? [dict get $spec $key] : [Model $key]}]
    }
    dict set settings gating_order [::escan::units::gating_order]
    dict set settings clone_gates [expr {[dict exists $spec clone_gates]
        ? [dict get $spec clone_gates] : ""}]

    return [dict create command $command design [Model design] \
        spec $settings totals $totals chains $chains excluded $excluded \
        clones $clones \
        splits [Model splits {}] open $open hold [Model hold ""] \
        timed [info exists ::escan::model::hold] \
        hold_margin [Model hold_margin ""] \
        moves [Model moves {}] removed_hold [Model removed_hold {}] \
        kept_hold [Model kept_hold {}] \
        runtime [array get ::escan::model::runtime]]
}

# JSON file

proc ::escan::report::Json {report} {
    set spec [dict get $report spec]
    set settings {}
    foreach key {chains max_length} {
        lappend settings $key [Number [dict get $spec $key]]
    }
    foreach key {scan_enable test_mode test_clock} {
        lappend settings $key [Nullable [dict get $spec $key]]
    }
    lappend settings gating_order [Text [dict get $spec gating_order]]
    if {[dict get $spec clone_gates] eq ""} {
        lappend settings clone_gates null
    } else {
        lassign [dict get $spec clone_gates] span flops
        lappend settings clone_gates [Object [list span_um [Number $span] \
            min_flops [Number $flops]] "  "]
    }

    set totals {}
    dict for {key value} [dict get $report totals] {
        if {$value eq ""} {
            lappend totals $key null
        } else {
            lappend totals $key [Number $value]
        }
    }

    set chains {}
    foreach figures [dict get $report chains] {
        set sections {}
        foreach section [dict get $figures sections] {
            lappend sections [Object [list clock [Text [lindex $section 0]] \
                length [lindex $section 1]] "      "]
        }
        lappend chains [Object [list \
            name [Text [dict get $figures name]] \
            scan_in [Text [dict get $figures scan_in]] \
            scan_out [Text [dict get $figures scan_out]] \
            length [dict get $figures length] \
            units [dict get $figures units] \
            sections [Array $sections "    "] \
            crossings [dict get $figures crossings] \
            lockup_latches [dict get $figures lockup_latches] \
            hold_cells [dict get $figures hold_cells] \
            gate_changes [dict get $figures gate_changes] \
            cost_um [Number [dict get $figures cost_um]] \
            manhattan_um [Number [dict get $figures manhattan_um]] \
            over_limit [Nullable [dict get $figures over_limit]]] "  "]
    }

    set excluded {}
    foreach item [dict get $report excluded] {
        lappend excluded [Object [list instance [Text [lindex $item 0]] \
            reason [Text [lindex $item 1]]] "  "]
    }
    set clones {}
    foreach item [dict get $report clones] {
        set names {}
        foreach name [dict get $item clones] {
            lappend names [Text $name]
        }
        lappend clones [Object [list gate [Text [dict get $item gate]] \
            cells [dict get $item cells] regions [dict get $item regions] \
            clones [Array $names "    "] \
            reason [Nullable [dict get $item reason]]] "  "]
    }
    set splits {}
    foreach item [dict get $report splits] {
        lappend splits [Object [list unit [Text [dict get $item unit]] \
            pieces [Number [dict get $item pieces]] \
            reason [Text [dict get $item reason]]] "  "]
    }
    set open {}
    foreach item [dict get $report open] {
        lappend open [Object [list kind [Text [dict get $item kind]] \
            object [Text [dict get $item object]] \
            reason [Text [dict get $item reason]]] "  "]
    }

    # Leave hold null where nothing was timed, since an empty list would
    # claim that every endpoint passed
    if {[dict get $report timed]} {
        set hold {}
        foreach item [dict get $report hold] {
            lappend hold [Object [list corner [Text [dict get $item corner]] \
                endpoint [Text [dict get $item endpoint]] \
                slack_ns [Number [dict get $item slack_ns] 4] \
                class [Text [dict get $item class]]] "  "]
        }
        set hold [Array $hold "  "]
    } else {
        set hold null
    }

    set margin [HoldMarginJson [dict get $report hold_margin]]

    # Give the searches of a reorder, null for the other commands
    set moves [dict get $report moves]
    if {[llength $moves] == 0} {
        set moves null
    } else {
        set pairs [list inner_order [Text [dict get $moves inner_order]]]
        foreach key {block section inner rounds bound_reached links_changed} {
            lappend pairs $key [Number [dict get $moves $key]]
        }
        foreach key {cost_before_um cost_after_um} {
            lappend pairs $key [Number [dict get $moves $key]]
        }
        set moves [Object $pairs "  "]
    }
    set removed {}
    foreach item [dict get $report removed_hold] {
        lappend removed [Object [list instance [Text [dict get $item instance]] \
            master [Text [dict get $item master]] \
            link [Text [dict get $item link]]] "  "]
    }
    set kept {}
    foreach item [dict get $report kept_hold] {
        lappend kept [Object [list instance [Text [dict get $item instance]] \
            master [Text [dict get $item master]] \
            link [Text [dict get $item link]] \
            reason [Text [dict get $item reason]]] "  "]
    }

    set runtime {}
    foreach {step seconds} [dict get $report runtime] {
        lappend runtime $step [Number $seconds]
    }

    return [Object [list \
        tool [Text electrum-scan] \
        version [Text [Version]] \
        command [Text [dict get $report command]] \
        design [Text [dict get $report design]] \
        spec [Object $settings "  "] \
        totals [Object $totals "  "] \
        chains [Array $chains "  "] \
        excluded [Array $excluded "  "] \
        clones [Array $clones "  "] \
        splits [Array $splits "  "] \
        open [Array $open "  "] \
        hold $hold \
        hold_margin $margin \
        moves $moves \
        removed_hold_cells [Array $removed "  "] \
        kept_hold_cells [Array $kept "  "] \
        runtime_s [Object $runtime "  "]]]
}

# Hold margins of the reorder, or null for the other commands
proc ::escan::report::HoldMarginJson {margin} {
    if {$margin eq ""} {
        return null
    }
    set rows {}
    foreach row [dict get $margin stages] {
        lappend rows [Object [list stages [dict get $row stages] \
            links [dict get $row links] \
            margin_ns [Number [dict get $row margin_ns]]] "      "]
    }
    set links {}
    foreach link [dict get $margin links] {
        set names [lmap name [dict get $link hold_cells] {Text $name}]
        lappend links [Object [list endpoint [Text [dict get $link endpoint]] \
            launch [Text [dict get $link launch]] \
            stages [dict get $link stages] \
            margin_ns [Number [dict get $link margin_ns]] \
            hold_cells [Array $names "        "]] "      "]
    }
    return [Object [list base_ns [Number [dict get $margin base_ns]] \
        stage_ns [Number [dict get $margin stage_ns]] \
        stages [Array $rows "    "] links [Array $links "    "]] "  "]
}

proc ::escan::report::Version {} {
    if {[info exists ::escan::version]} {
        return $::escan::version
    }
    return ""
}

# Text file

proc ::escan::report::Rpt {report} {
    set lines {}
    set totals [dict get $report totals]
    set spec [dict get $report spec]
    lappend lines "electrum-scan [Version] [dict get $report command]\
        report for [dict get $report design]"
    lappend lines ""
    lappend lines [format "Chains %s, maximum length %s, scan enable %s,\
        test mode %s, test clock %s, gating order %s" [dict get $spec chains] \
        [dict get $spec max_length] [Dash [dict get $spec scan_enable]] \
        [Dash [dict get $spec test_mode]] [Dash [dict get $spec test_clock]] \
        [dict get $spec gating_order]]
    if {[dict get $spec clone_gates] ne ""} {
        lassign [dict get $spec clone_gates] span flops
        lappend lines "Clock gates spread over $span um are cloned by region,\
            at least $flops scan cells a region"
    }
    set moves [dict get $report moves]
    if {[llength $moves] > 0} {
        lappend lines [format "Moves: %d between blocks, %d in section order,\
            %d inside blocks, %d rounds, inner order %s" [dict get $moves block] \
            [dict get $moves section] [dict get $moves inner] \
            [dict get $moves rounds] [dict get $moves inner_order]]
        lappend lines [format "Reorder cost: %.1f um before, %.1f um after,\
            hold priced at %s um/ns" [dict get $moves cost_before_um] \
            [dict get $moves cost_after_um] \
            [format %g $::escan::reorder::hold_um_per_ns]]
    }
    lappend lines ""

    # Write one line per chain
    set format "%-10s %-16s %-16s %6s %5s %8s %7s %5s %12s %10s %10s  %s"
    lappend lines [format $format chain scan_in scan_out length units \
        sections latches hold gate_changes cost_um manh_um over_limit]
    foreach figures [dict get $report chains] {
        lappend lines [format $format [dict get $figures name] \
            [dict get $figures scan_in] [dict get $figures scan_out] \
            [dict get $figures length] [dict get $figures units] \
            [llength [dict get $figures sections]] \
            [dict get $figures lockup_latches] [dict get $figures hold_cells] \
            [dict get $figures gate_changes] [format %.1f [dict get $figures cost_um]] \
            [format %.1f [dict get $figures manhattan_um]] \
            [Dash [dict get $figures over_limit]]]
    }
    lappend lines ""
    lappend lines "Clock sections"
    foreach figures [dict get $report chains] {
        set parts {}
        foreach section [dict get $figures sections] {
            lappend parts "[lindex $section 0] ([lindex $section 1])"
        }
        lappend lines "  [dict get $figures name]: [Dash [join $parts {, }]]"
    }

    lappend lines ""
    lappend lines "Totals"
    dict for {key value} $totals {
        if {$key in {cost_um manhattan_um} && $value ne ""} {
            set value [format %.1f $value]
        }
        lappend lines [format "  %-16s %s" $key [Dash $value]]
    }
    if {[dict get $report hold_margin] ne ""} {
        lappend lines "" {*}[HoldMarginLines [dict get $report hold_margin]]
    }

    lappend lines ""
    lappend lines "Excluded scan cells: [llength [dict get $report excluded]]"
    foreach item [dict get $report excluded] {
        lappend lines "  [lindex $item 0]: [lindex $item 1]"
    }
    lappend lines ""
    lappend lines "Gate clones: [dict get $totals gate_clones]"
    foreach item [dict get $report clones] {
        set text "  [dict get $item gate]: [dict get $item cells] cells in\
            [dict get $item regions] regions"
        if {[llength [dict get $item clones]] > 0} {
            append text ", clones [join [dict get $item clones] {, }]"
        }
        if {[dict get $item reason] ne ""} {
            append text ", kept whole: [dict get $item reason]"
        }
        lappend lines $text
    }
    lappend lines ""
    lappend lines "Split units: [llength [dict get $report splits]]"
    foreach item [dict get $report splits] {
        lappend lines "  [dict get $item unit] in [dict get $item pieces]\
            pieces: [dict get $item reason]"
    }
    lappend lines ""
    if {[dict get $report command] eq "reorder"} {
        lappend lines "Removed hold cells: [llength [dict get $report removed_hold]]"
        foreach item [dict get $report removed_hold] {
            lappend lines "  [dict get $item instance] ([dict get $item master])\
                on link [dict get $item link]"
        }
        lappend lines "Kept hold cells: [llength [dict get $report kept_hold]]"
        foreach item [dict get $report kept_hold] {
            lappend lines "  [dict get $item instance] ([dict get $item master])\
                on link [dict get $item link]: [dict get $item reason]"
        }
        lappend lines ""
    }
    lappend lines "Open items: [llength [dict get $report open]]"
    foreach item [dict get $report open] {
        lappend lines "  [dict get $item kind] [dict get $item object]:\
            [dict get $item reason]"
    }
    lappend lines ""
    if {[dict get $report timed]} {
        lappend lines "Shift-mode hold endpoints below zero:\
            [llength [dict get $report hold]]"
        foreach item [dict get $report hold] {
            lappend lines [format "  %-5s %9.4f ns  %-16s %s" \
                [dict get $item corner] [dict get $item slack_ns] \
                [dict get $item class] [dict get $item endpoint]]
        }
    } else {
        lappend lines "Shift-mode hold: not timed by this command"
    }

    lappend lines ""
    lappend lines "Run time"
    foreach {step seconds} [dict get $report runtime] {
        lappend lines [format "  %-16s %8.2f s" $step $seconds]
    }
    return [join $lines \n]
}

proc ::escan::report::HoldMarginLines {margin} {
    set lines [list [format "Hold margin %.3f ns plus %.3f ns for each clock stage" \
        [dict get $margin base_ns] [dict get $margin stage_ns]]]
    lappend lines "Scan links by clock stages"
    lappend lines [format "%8s%8s%11s" stages links margin_ns]
    foreach row [dict get $margin stages] {
        lappend lines [format "%8d%8d%11.3f" [dict get $row stages] \
            [dict get $row links] [dict get $row margin_ns]]
    }
    lappend lines "Links with hold cells: [llength [dict get $margin links]]"
    foreach link [dict get $margin links] {
        lappend lines [format "  %s from %s: %d stages, margin %.3f ns, %d hold cells" \
            [dict get $link endpoint] [dict get $link launch] [dict get $link stages] \
            [dict get $link margin_ns] [llength [dict get $link hold_cells]]]
    }
    return $lines
}

proc ::escan::report::Dash {text} {
    return [expr {$text eq "" ? "-" : $text}]
}

proc ::escan::report::write {dir command} {
    set report [Collect $command]

    # Order the steps as a run takes them, with the total last
    set runtime [dict get $report runtime]
    set steps {
        spec liberty read previous units cluster balance repair ports order
        exchange lockup timing optimise inner plan validate apply hold write
    }
    set ordered {}
    foreach step [concat $steps [lsort [dict keys $runtime]]] {
        if {$step ne "total" && [dict exists $runtime $step]
                && ![dict exists $ordered $step]} {
            dict set ordered $step [dict get $runtime $step]
        }
    }
    if {[dict exists $runtime total]} {
        dict set ordered total [dict get $runtime total]
    }
    dict set report runtime $ordered

    foreach {suffix body} [list json [Json $report] rpt [Rpt $report]] {
        set channel [open [file join $dir $command.$suffix] w]
        puts $channel $body
        close $channel
    }
    return [list [file join $dir $command.rpt] [file join $dir $command.json]]
}
