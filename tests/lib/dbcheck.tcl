# Database checks

namespace eval ::test {
    variable scan_masters {
        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    }
    variable gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
}

proc ::test::block {} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design is loaded"
    }
    return $block
}

proc ::test::microns {value} {
    return [expr {double($value) / [[block] getDefUnits]}]
}

# Dump every instance, net, connection and port as sorted list lines
proc ::test::db_dump {} {
    set block [block]
    set lines [list [list design [$block getName]]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        lappend lines [list inst $name [[$inst getMaster] getName] $x $y \
                           [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend lines [list pin $name [[$iterm getMTerm] getName] [$net getName]]
            }
        }
    }
    foreach net [$block getNets] {
        lappend lines [list net [$net getName] [$net getSigType] [$net isDoNotTouch]]
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend lines [list port [$bterm getName] [$bterm getIoType] $net_name $boxes]
    }
    return [lsort $lines]
}

# Dump the module hierarchy: modules, module instances and the module net
# at every instance pin and port. A flat design gives its top module alone.
proc ::test::hier_dump {} {
    set block [block]
    set lines {}
    foreach module [$block getModules] {
        lappend lines [list module [$module getName] [llength [$module getInsts]]]
    }
    foreach modinst [$block getModInsts] {
        lappend lines [list modinst [$modinst getHierarchicalName] [[$modinst getMaster] getName]]
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getModNet]
            if {$net ne "NULL"} {
                lappend lines [list modnet_pin [$inst getName] [[$iterm getMTerm] getName] \
                                   [[$net getParent] getName] [$net getName]]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getModNet]
        if {$net ne "NULL"} {
            lappend lines [list modnet_port [$bterm getName] [$net getName]]
        }
    }
    return [lsort $lines]
}

proc ::test::expect_same_dump {before after what} {
    set difference [dump_diff $before $after]
    if {[llength $difference]} {
        error "$what: [llength $difference] lines differ, first:\n[join [lrange $difference 0 9] \n]"
    }
}

proc ::test::expect_no_problems {problems} {
    if {[llength $problems]} {
        error "[llength $problems] problems, first:\n[join [lrange $problems 0 14] \n]"
    }
}

# Instance and pin lookups
proc ::test::inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is missing"
    }
    return $inst
}

proc ::test::iterm {name pin} {
    set iterm [[inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "instance $name has no pin $pin"
    }
    return $iterm
}

proc ::test::net_of {name pin} {
    set net [[iterm $name $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::test::port_net {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port $port is missing"
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::test::box_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc ::test::pin_xy {name pin} {
    return [box_centre [[iterm $name $pin] getBBox]]
}

proc ::test::port_xy {port} {
    set bterm [[block] findBTerm $port]
    return [box_centre [$bterm getBBox]]
}

proc ::test::inst_xy {name} {
    lassign [[inst $name] getLocation] x y
    return [list [microns $x] [microns $y]]
}

proc ::test::master_of {name} {
    return [[[inst $name] getMaster] getName]
}

proc ::test::is_scan_master {master} {
    return [expr {$master in $::test::scan_masters}]
}

proc ::test::scan_cells {} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[is_scan_master [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

# Loads of a net: instance pins and output ports
proc ::test::net_loads {net_name} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name is missing"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list PORT [$bterm getName]]
        }
    }
    return $loads
}

proc ::test::net_drivers {net_name} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name is missing"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list PORT [$bterm getName]]
        }
    }
    return $drivers
}

# Clock of a scan cell, traced by the test's own rules: through buffers,
# inverters and clock gates to the first other driver
proc ::test::clock_key {name} {
    set net [net_of $name CLK]
    set edge rise
    set gate ""
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq ""} {
            return [dict create root "" edge $edge gate $gate key ""]
        }
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
            error "clock net $net of $name has [llength $drivers] drivers"
        }
        lassign [lindex $drivers 0] driver pin
        if {$driver eq "PORT"} {
            set root $pin
            break
        }
        set master [master_of $driver]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [net_of $driver A]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            set net [net_of $driver A]
        } elseif {$master in $::test::gate_masters} {
            if {$gate eq ""} {
                set gate $driver
            }
            set net [net_of $driver CLK]
        } else {
            set root $driver
            if {[inverting_root $master]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            break
        }
    }
    return [dict create root $root edge $edge gate $gate key ${root}_$edge]
}

# Roots that invert: gates negative unate in every input, by the kit's
# Liberty functions. Gates with inputs of both senses do not count.
proc ::test::inverting_root {master} {
    return [regexp {^sg13g2_(nand[234]_|nor[234]_|a21oi_|a22oi_|a221oi_|o21ai_|inv_)} $master]
}

# Scan successors on a net
proc ::test::scan_sinks {net_name out_ports} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[is_scan_master $master] && $pin eq "SCD"} {
            lappend sinks [list cell $name]
        } elseif {[string match escan_lockup_* $name] && $pin eq "D"} {
            lappend sinks [list latch $name]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && $pin eq "A"} {
            set next [net_of $name [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
            if {$next ne "" && [llength [scan_sinks $next $out_ports]]} {
                lappend sinks [list through $name]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $out_ports} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    return $sinks
}

# Follow every chain from its scan-in port through the netlist
proc ::test::trace_chains {in_ports out_ports} {
    set chains {}
    foreach port $in_ports {
        set elements {}
        set problems {}
        set end ""
        set seen {}
        set net [port_net $port]
        while {1} {
            if {$net eq ""} {
                lappend problems "chain from $port stops on an unconnected pin"
                break
            }
            set sinks [scan_sinks $net $out_ports]
            if {[llength $sinks] == 0} {
                lappend problems "chain from $port stops at net $net with no scan load"
                break
            }
            if {[llength $sinks] > 1} {
                lappend problems "chain from $port forks at net $net into $sinks"
                break
            }
            lassign [lindex $sinks 0] kind name
            if {$kind eq "port"} {
                set end $name
                break
            }
            if {[dict exists $seen $name]} {
                lappend problems "chain from $port loops at $name"
                break
            }
            dict set seen $name 1
            lappend elements [list $kind $name]
            if {$kind eq "through"} {
                set net [net_of $name [expr {[string match sg13g2_inv* [master_of $name]] ? "Y" : "X"}]]
            } else {
                set net [net_of $name Q]
            }
        }
        lappend chains [dict create in $port out $end elements $elements problems $problems]
    }
    return $chains
}

proc ::test::chain_cells {chain} {
    set cells {}
    foreach element [dict get $chain elements] {
        if {[lindex $element 0] eq "cell"} {
            lappend cells [lindex $element 1]
        }
    }
    return $cells
}

# Links of a chain: launch cell, capture cell and the latches between
proc ::test::chain_links {chain} {
    set links {}
    set launch ""
    set latches {}
    foreach element [dict get $chain elements] {
        lassign $element kind name
        if {$kind eq "cell"} {
            if {$launch ne ""} {
                lappend links [list $launch $name $latches]
            }
            set launch $name
            set latches {}
        } elseif {$kind eq "latch"} {
            lappend latches $name
        }
    }
    return $links
}

# Read a chain specification as the test understands it
proc ::test::read_spec {path} {
    set interp [interp create -safe]
    foreach command [$interp eval {info commands}] {
        if {$command ni {rename if list lindex llength}} {
            $interp hide $command
        }
    }
    set ::test::spec_read [dict create segments {} excludes {} test_mode "" test_clock "" \
                               lockup_cell sg13g2_dllrq_1]
    foreach command {chains max_length scan_ports scan_enable test_mode test_clock
                     segment exclude lockup_cell tie_high_cell hold_cells gating_order} {
        $interp alias $command ::test::spec_command $command
    }
    $interp invokehidden source $path
    interp delete $interp
    set spec $::test::spec_read

    # Resolve ports
    set count [dict get $spec chains]
    lassign [dict get $spec scan_ports] in out
    foreach side {in out} {
        set names [set $side]
        if {[llength $names] == 1} {
            set bits {}
            for {set bit 0} {$bit < $count} {incr bit} {
                lappend bits "$names\[$bit\]"
            }
            if {$count == 1 && [[block] findBTerm $names] ne "NULL"} {
                set bits [list $names]
            }
            set names $bits
        }
        dict set spec $side $names
    }

    # Resolve segments and exclusions
    set cells [scan_cells]
    set segments {}
    foreach {name elements} [dict get $spec segments] {
        set members {}
        foreach element $elements {
            lappend members {*}[match_cells $element $cells]
        }
        dict set segments $name $members
    }
    dict set spec segments $segments
    set excluded {}
    foreach pattern [dict get $spec excludes] {
        lappend excluded {*}[match_cells [lindex $pattern 0] $cells]
    }
    dict set spec excluded [lsort -unique $excluded]
    return $spec
}

proc ::test::spec_command {command args} {
    switch -- $command {
        segment {
            dict lappend ::test::spec_read segments [lindex $args 0] [lrange $args 1 end]
        }
        exclude {
            dict lappend ::test::spec_read excludes $args
        }
        scan_ports {
            dict set ::test::spec_read scan_ports $args
        }
        default {
            dict set ::test::spec_read $command [lindex $args 0]
        }
    }
}

# Lockup element that a link needs, by the specification's table
proc ::test::lockup_needed {launch capture} {
    set a [clock_key $launch]
    set b [clock_key $capture]
    set same_tree [expr {[dict get $a root] eq [dict get $b root]}]
    set from [dict get $a edge]
    set to [dict get $b edge]
    if {$same_tree && $from eq $to} {
        return none
    }
    if {$from eq "fall" && $to eq "rise"} {
        return none
    }
    if {$from eq "rise" && $to eq "fall" && !$same_tree} {
        return forced
    }
    return latch
}

proc ::test::in_segment {a b segments} {
    foreach {name members} $segments {
        set index [lsearch -exact $members $a]
        if {$index >= 0 && [lindex $members [expr {$index + 1}]] eq $b} {
            return $name
        }
    }
    return ""
}

# Check a lockup latch's wiring
proc ::test::latch_problems {latch launch capture lockup_cell} {
    set problems {}
    if {![regexp {^escan_lockup_[0-9]+$} $latch]} {
        lappend problems "latch $latch is not named escan_lockup_K"
    }
    if {[master_of $latch] ne $lockup_cell} {
        lappend problems "latch $latch is a [master_of $latch], not $lockup_cell"
    }
    if {[net_of $latch GATE_N] ne [net_of $launch CLK]} {
        lappend problems "latch $latch GATE_N is on [net_of $latch GATE_N], not on $launch CLK net [net_of $launch CLK]"
    }
    if {[net_of $latch D] ne [net_of $launch Q]} {
        lappend problems "latch $latch D is not on $launch Q net"
    }
    set out [net_of $latch Q]
    if {![regexp {^escan_net_[0-9]+$} $out]} {
        lappend problems "latch $latch output net $out is not a new escan_net_K"
    } elseif {[net_loads $out] ne [list [list $capture SCD]]} {
        lappend problems "latch $latch output net $out drives [net_loads $out], not only $capture SCD"
    }
    set reset [net_of $latch RESET_B]
    if {![regexp {^escan_net_[0-9]+$} $reset]} {
        lappend problems "latch $latch RESET_B net $reset is not a new escan_net_K"
    } else {
        set drivers [net_drivers $reset]
        set tie [lindex $drivers 0 0]
        if {[llength $drivers] != 1 || ![regexp {^escan_tie_[0-9]+$} $tie]
            || [master_of $tie] ne "sg13g2_tiehi" || [lindex $drivers 0 1] ne "L_HI"} {
            lappend problems "latch $latch RESET_B is driven by $drivers, not by its own escan_tie_K L_HI"
        } else {
            if {[net_loads $reset] ne [list [list $latch RESET_B]]} {
                lappend problems "tie $tie is shared: [net_loads $reset]"
            }
            if {[inst_xy $tie] ne [inst_xy $launch]} {
                lappend problems "tie $tie is at [inst_xy $tie], not at $launch [inst_xy $launch]"
            }
        }
    }
    if {[inst_xy $latch] ne [inst_xy $launch]} {
        lappend problems "latch $latch is at [inst_xy $latch], not at $launch [inst_xy $launch]"
    }
    if {[[inst $latch] getPlacementStatus] ne "PLACED"} {
        lappend problems "latch $latch is [[inst $latch] getPlacementStatus], not PLACED"
    }
    return $problems
}

# Check a stitched design against a chain specification and the start dump
proc ::test::stitch_problems {spec_path before args} {
    set options [dict merge {-over_limit {} -split_units {} -excluded {} -forced_links {}} $args]
    set spec [read_spec $spec_path]
    set in_ports [dict get $spec in]
    set out_ports [dict get $spec out]
    set chains [trace_chains $in_ports $out_ports]
    set problems {}
    set placed {}

    # Trace and pair ports
    foreach chain $chains in_port $in_ports out_port $out_ports {
        lappend problems {*}[dict get $chain problems]
        if {[dict get $chain out] ne "" && [dict get $chain out] ne $out_port} {
            lappend problems "chain from $in_port ends at [dict get $chain out], not $out_port"
        }
        foreach cell [chain_cells $chain] {
            dict lappend placed $cell $in_port
        }
        set length [llength [chain_cells $chain]]
        if {$length > [dict get $spec max_length] && $in_port ni [dict get $options -over_limit]} {
            lappend problems "chain from $in_port has $length cells, over [dict get $spec max_length]"
        }
    }

    # Cover every scan cell once, bar exclusions and dont-touch cells
    set excluded [concat [dict get $spec excluded] [dict get $options -excluded]]
    foreach cell [scan_cells] {
        set count [expr {[dict exists $placed $cell] ? [llength [dict get $placed $cell]] : 0}]
        if {$cell in $excluded} {
            if {$count} {
                lappend problems "excluded cell $cell is on a chain"
            }
        } elseif {[[inst $cell] isDoNotTouch]} {
            continue
        } elseif {$count != 1} {
            lappend problems "scan cell $cell is on $count chains"
        }
    }

    # Scan enable
    set enable [port_net [dict get $spec scan_enable]]
    foreach cell [dict keys $placed] {
        if {[net_of $cell SCE] ne $enable} {
            lappend problems "cell $cell SCE is on '[net_of $cell SCE]', not on the scan enable net"
        }
    }

    # Links, latches and section order. Outside segments no link may run
    # from a rising to a falling cell, so that free cells keep the falling
    # part of each chain ahead of its rising part.
    set segments [dict get $spec segments]
    foreach chain $chains {
        foreach link [chain_links $chain] {
            lassign $link launch capture latches
            set needed [lockup_needed $launch $capture]
            set segment [in_segment $launch $capture $segments]
            if {$needed eq "none" && [llength $latches]} {
                lappend problems "link $launch -> $capture has latches $latches but needs none"
            }
            if {$needed ne "none" && [llength $latches] != 1
                && [list $launch $capture] ni [dict get $options -forced_links]} {
                lappend problems "link $launch -> $capture needs one lockup latch, has [llength $latches]"
            }
            foreach latch $latches {
                lappend problems {*}[latch_problems $latch $launch $capture \
                                         [dict get $spec lockup_cell]]
            }
            if {[dict get [clock_key $launch] edge] eq "rise" && [dict get [clock_key $capture] edge] eq "fall"
                && $segment eq ""} {
                lappend problems "link $launch -> $capture runs from rise to fall outside a segment"
            }
        }
    }

    # Segments in their stated order
    foreach {name members} $segments {
        set found 0
        foreach chain $chains {
            set cells [chain_cells $chain]
            set start [lsearch -exact $cells [lindex $members 0]]
            if {$start >= 0} {
                set found 1
                set run [lrange $cells $start [expr {$start + [llength $members] - 1}]]
                if {$run ne $members} {
                    lappend problems "segment $name is chained as $run, not as $members"
                }
            }
        }
        if {!$found} {
            lappend problems "segment $name is on no chain"
        }
    }

    # Gating groups on one chain
    set groups {}
    foreach cell [dict keys $placed] {
        set gate [dict get [clock_key $cell] gate]
        if {$gate ne ""} {
            dict lappend groups $gate {*}[dict get $placed $cell]
        }
    }
    foreach {gate chain_ports} $groups {
        set ports [lsort -unique $chain_ports]
        if {[llength $ports] > 1 && $gate ni [dict get $options -split_units]} {
            lappend problems "gating group of $gate spreads over chains $ports"
        }
    }

    lappend problems {*}[functional_problems $before [db_dump] $out_ports]
    return $problems
}

# Tie cells, and buffers behind them, that only hold scan pins or scan-out
# ports at a constant. Stitching may rewire or remove them.
proc ::test::scan_ties {before out_ports} {
    set masters {}
    set by_net {}
    set net_of_pin {}
    set port_nets {}
    foreach line $before {
        switch -- [lindex $line 0] {
            inst { dict set masters [lindex $line 1] [lindex $line 2] }
            pin {
                lassign $line kind inst pin net
                dict lappend by_net $net [list $inst $pin]
                dict set net_of_pin $inst $pin $net
            }
            port {
                if {[lindex $line 1] in $out_ports} {
                    lappend port_nets [lindex $line 3]
                }
            }
        }
    }
    set ties {}
    dict for {inst master} $masters {
        if {![regexp {^sg13g2_tie(lo|hi)$} $master]} {
            continue
        }
        set pin [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
        if {![dict exists $net_of_pin $inst $pin]} {
            continue
        }
        set net [dict get $net_of_pin $inst $pin]
        set allowed [list $inst]
        set scan_only 1
        foreach load [dict get $by_net $net] {
            lassign $load load_inst load_pin
            if {$load_inst eq $inst} {
                continue
            }
            set load_master [dict get $masters $load_inst]
            if {[is_scan_master $load_master] && $load_pin in {SCD SCE}} {
                continue
            }
            if {[regexp {^sg13g2_buf_} $load_master] && $load_pin eq "A"
                && [dict exists $net_of_pin $load_inst X]} {
                set out [dict get $net_of_pin $load_inst X]
                if {$out in $port_nets && [llength [dict get $by_net $out]] == 1} {
                    lappend allowed $load_inst
                    continue
                }
            }
            set scan_only 0
        }
        if {$scan_only} {
            lappend ties {*}$allowed
        }
    }
    return $ties
}

# Functional connections and placement of existing cells are kept, and new
# objects carry the tool's names
proc ::test::functional_problems {before after out_ports} {
    set problems {}
    set old_insts {}
    set old_nets {}
    foreach line $before {
        switch -- [lindex $line 0] {
            inst { dict set old_insts [lindex $line 1] [lindex $line 2] }
            net { dict set old_nets [lindex $line 1] 1 }
        }
    }
    set ties [scan_ties $before $out_ports]
    set new_lines [lsort $after]
    foreach line $before {
        lassign $line kind name
        switch -- $kind {
            inst {
                if {$name in $ties} {
                    continue
                }
                if {[lsearch -exact -sorted $new_lines $line] < 0} {
                    lappend problems "instance $name changed or moved: $line"
                }
            }
            pin {
                set master [dict get $old_insts $name]
                if {$name in $ties} {
                    continue
                }
                if {[is_scan_master $master] && [lindex $line 2] in {SCD SCE}} {
                    continue
                }
                if {[lsearch -exact -sorted $new_lines $line] < 0} {
                    lappend problems "connection changed: $line"
                }
            }
            port {
                if {$name in $out_ports} {
                    continue
                }
                if {[lsearch -exact -sorted $new_lines $line] < 0} {
                    lappend problems "port changed: $line"
                }
            }
        }
    }
    foreach line $after {
        lassign $line kind name
        if {$kind eq "inst" && ![dict exists $old_insts $name]
            && ![regexp {^escan_(lockup|tie)_[0-9]+$} $name]} {
            lappend problems "new instance $name does not carry a tool name"
        }
        if {$kind eq "net" && ![dict exists $old_nets $name]
            && ![regexp {^escan_net_[0-9]+$} $name]} {
            lappend problems "new net $name does not carry a tool name"
        }
    }
    return $problems
}

# Stitch chains by hand, for checks of the checks. Each chain is a scan-in
# port, a scan-out port and a list of cell names, where "latch" asks for a
# lockup latch after the cell before it.
proc ::test::hand_stitch {enable_port chains} {
    set block [block]
    set enable [$block findNet [port_net $enable_port]]
    set count 0
    foreach chain $chains {
        lassign $chain in_port out_port elements
        set net [$block findNet [port_net $in_port]]
        set launch ""
        foreach element $elements {
            if {$element eq "latch"} {
                set latch_name escan_lockup_9$count
                set tie_name escan_tie_9$count
                set master [[ord::get_db] findMaster sg13g2_dllrq_1]
                set latch [odb::dbInst_create $block $master $latch_name]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $tie_name]
                set out [odb::dbNet_create $block escan_net_9${count}0]
                set reset [odb::dbNet_create $block escan_net_9${count}1]
                [$latch findITerm GATE_N] connect [[iterm $launch CLK] getNet]
                [$latch findITerm D] connect $net
                [$latch findITerm Q] connect $out
                [$latch findITerm RESET_B] connect $reset
                [$tie findITerm L_HI] connect $reset
                lassign [[inst $launch] getLocation] x y
                foreach object [list $latch $tie] {
                    $object setLocation $x $y
                    $object setPlacementStatus PLACED
                }
                set net $out
                incr count
                continue
            }
            set scd [iterm $element SCD]
            if {[$scd getNet] ne "NULL"} {
                $scd disconnect
            }
            $scd connect $net
            set sce [iterm $element SCE]
            if {[$sce getNet] ne "NULL"} {
                $sce disconnect
            }
            $sce connect $enable
            set net [[iterm $element Q] getNet]
            set launch $element
        }
        set bterm [$block findBTerm $out_port]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        sweep_tie $old
    }
}

# Delete a net left with no load, with the tie cell or buffers that drive
# it, as the stitch's sweep does. A net that kept the port's name would
# otherwise be joined to the port in a Verilog netlist.
proc ::test::sweep_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set next "NULL"
        if {$driver ne ""} {
            if {![string match *tie* [[$driver getMaster] getName]]
                    && ![string match *buf* [[$driver getMaster] getName]]} {
                return
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Write a SCANDEF from chains, each a list of pieces {partition start cells stop}
proc ::test::scandef_text_chains {design chains max_bits} {
    set count 0
    foreach pieces $chains {
        incr count [llength $pieces]
    }
    set lines [list "VERSION 5.8 ;" {DIVIDERCHAR "/" ;} {BUSBITCHARS "[]" ;} "DESIGN $design ;" \
                   "SCANCHAINS $count ;"]
    set chain 0
    foreach pieces $chains {
        set number 0
        foreach piece $pieces {
            lassign $piece partition start cells stop
            lappend lines "- chain${chain}_$number" "  + PARTITION $partition MAXBITS $max_bits"
            lappend lines "  + START [expr {[llength $start] == 1 ? "PIN $start" : $start}]"
            set items {}
            foreach cell $cells {
                lappend items "$cell ( IN SCD ) ( OUT Q )"
            }
            lappend lines "  + FLOATING [join $items { }]"
            lappend lines "  + STOP [expr {[llength $stop] == 1 ? "PIN $stop" : $stop}] ;"
            incr number
        }
        incr chain
    }
    lappend lines "END SCANCHAINS" "END DESIGN"
    return [join $lines \n]\n
}

proc ::test::scandef_text {design pieces max_bits} {
    return [scandef_text_chains $design [list $pieces] $max_bits]
}

# Compare a parsed SCANDEF with the netlist and the piece rules
proc ::test::scandef_problems {parsed in_ports out_ports max_length segments} {
    set problems {}
    set allowed {VERSION DIVIDERCHAR BUSBITCHARS DESIGN SCANCHAINS {END DESIGN}}
    foreach statement [dict get $parsed statements] {
        if {$statement ni $allowed} {
            lappend problems "SCANDEF holds $statement"
        }
    }
    if {[dict get $parsed design] ne [[block] getName]} {
        lappend problems "SCANDEF names design [dict get $parsed design]"
    }
    lassign [::scandef::join_pieces $parsed] chains join_problems
    lappend problems {*}$join_problems
    if {[llength $chains] != [llength $in_ports]} {
        lappend problems "SCANDEF holds [llength $chains] chains, the design [llength $in_ports]"
    }
    set traced [trace_chains $in_ports $out_ports]
    foreach chain $chains {
        set index [dict get $chain chain]
        set in [lindex $in_ports $index]
        set out [lindex $out_ports $index]
        if {[dict get $chain in] ne $in || [dict get $chain out] ne $out} {
            lappend problems "chain$index runs from [dict get $chain in] to [dict get $chain out],\
                not from $in to $out"
        }
        set netlist [lsearch -inline -index 0 -all [dict get [lindex $traced $index] elements] *]
        set netlist [lmap element $netlist {
            if {[lindex $element 0] eq "through"} continue
            set element
        }]
        if {[dict get $chain elements] ne $netlist} {
            lappend problems "chain$index lists [dict get $chain elements], the netlist holds $netlist"
        }

        # Check each piece
        set previous ""
        foreach piece [dict get $chain pieces] {
            set name [dict get $piece name]
            set cells [lmap cell [dict get $piece cells] {lindex $cell 0}]
            if {[llength $cells] == 0} {
                if {[dict get $piece partition] ne ""} {
                    lappend problems "piece $name holds no cell but has a PARTITION"
                }
                continue
            }
            if {[dict get $piece maxbits] ne $max_length} {
                lappend problems "piece $name has MAXBITS [dict get $piece maxbits], not $max_length"
            }
            foreach cell [dict get $piece cells] {
                lassign $cell inst in_pin out_pin
                if {$in_pin ne "SCD" || $out_pin ne "Q"} {
                    lappend problems "piece $name lists $inst with pins $in_pin and $out_pin"
                }
            }
            set keys [lsort -unique [lmap cell $cells {dict get [clock_key $cell] key}]]
            if {$keys ne [list [dict get $piece partition]]} {
                lappend problems "piece $name is partition [dict get $piece partition], its cells are $keys"
            }
            set owner ""
            foreach {segment members} $segments {
                if {[lindex $cells 0] in $members} {
                    set owner $segment
                    set first [lsearch -exact $members [lindex $cells 0]]
                    if {[lrange $members $first [expr {$first + [llength $cells] - 1}]] ne $cells} {
                        lappend problems "piece $name is not a run of segment $segment"
                    }
                }
            }
            if {$owner ne "" && [dict get $piece type] ne "ORDERED"} {
                lappend problems "piece $name holds segment $owner but is [dict get $piece type]"
            }
            if {$owner eq ""} {
                if {[dict get $piece type] ne "FLOATING"} {
                    lappend problems "piece $name holds no segment but is [dict get $piece type]"
                }
                foreach {segment members} $segments {
                    foreach cell $cells {
                        if {$cell in $members} {
                            lappend problems "FLOATING piece $name holds $cell of segment $segment"
                        }
                    }
                }
            }
            if {$previous ne "" && [dict get $previous type] eq "FLOATING"
                && [dict get $piece type] eq "FLOATING"
                && [dict get $previous partition] eq [dict get $piece partition]} {
                lappend problems "pieces [dict get $previous name] and $name share key and type"
            }
            set previous $piece
        }
    }
    return $problems
}

# The tool's model
proc ::test::model_id {name} {
    if {![info exists ::escan::model::cells]} {
        error "the tool's model ::escan::model::cells is missing"
    }
    for {set id 0} {$id < $::escan::model::cells} {incr id} {
        if {$::escan::model::cell($id,name) eq $name} {
            return $id
        }
    }
    return -1
}

proc ::test::model_cell {name field} {
    set id [model_id $name]
    if {$id < 0} {
        error "cell $name is not in the tool's model"
    }
    if {![info exists ::escan::model::cell($id,$field)]} {
        error "the tool's model has no cell($id,$field)"
    }
    return [set ::escan::model::cell($id,$field)]
}

proc ::test::model_names {ids} {
    return [lmap id $ids {set ::escan::model::cell($id,name)}]
}

# Cells of the unit that holds a cell
proc ::test::model_unit_of {name} {
    set id [model_id $name]
    for {set unit 0} {$unit < $::escan::model::units} {incr unit} {
        if {$id in $::escan::model::unit($unit,cells)} {
            return [lsort [model_names $::escan::model::unit($unit,cells)]]
        }
    }
    error "cell $name is in no unit of the tool's model"
}

# Chains of the design as the specification's ports give them
proc ::test::traced {spec_path} {
    set spec [read_spec $spec_path]
    return [trace_chains [dict get $spec in] [dict get $spec out]]
}

proc ::test::chain_lengths {spec_path} {
    return [lmap chain [traced $spec_path] {llength [chain_cells $chain]}]
}

proc ::test::chain_of {cell chains} {
    foreach chain $chains {
        if {$cell in [chain_cells $chain]} {
            return $chain
        }
    }
    return ""
}

# Pin centres of a net, ports included, the driver first. The tree is grown
# from the driver, so that each horizontal-first L starts on the driver's side.
proc ::test::net_points {net_name} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name is missing"
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [box_centre [$iterm getBBox]]
        } else {
            lappend loads [box_centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [box_centre [$bterm getBBox]]
        } else {
            lappend loads [box_centre [$bterm getBBox]]
        }
    }
    return [concat $drivers $loads]
}

# Record what the link cost needs from the start database
proc ::test::cost_inputs {spec_path} {
    set spec [read_spec $spec_path]
    set inputs [dict create]
    foreach cell [scan_cells] {
        dict set inputs tree $cell [::cost::tree [net_points [net_of $cell Q]]]
        dict set inputs in $cell [pin_xy $cell SCD]
        dict set inputs out $cell [pin_xy $cell Q]
    }
    foreach port [dict get $spec in] {
        dict set inputs tree $port [::cost::tree [net_points [port_net $port]]]
        dict set inputs out $port [port_xy $port]
    }
    foreach port [dict get $spec out] {
        dict set inputs in $port [port_xy $port]
    }
    return $inputs
}

# Cost and pin-to-pin length of every traced chain, by the specification's rule
proc ::test::chain_costs {inputs chains} {
    set costs {}
    foreach chain $chains {
        set cost 0.0
        set manhattan 0.0
        set from [dict get $chain in]
        set latches 0
        foreach element [concat [dict get $chain elements] [list [list port [dict get $chain out]]]] {
            lassign $element kind name
            if {$kind eq "latch"} {
                incr latches
                continue
            }
            if {$kind ni {cell port}} {
                continue
            }
            set cost [expr {$cost + [::cost::distance [dict get $inputs in $name] \
                                          [dict get $inputs tree $from]] + 20.0 * $latches}]
            set manhattan [expr {$manhattan + [::cost::manhattan [dict get $inputs out $from] \
                                                    [dict get $inputs in $name]]}]
            set from $name
            set latches 0
        }
        lappend costs [list [dict get $chain in] $cost $manhattan \
                           [expr {[llength [chain_cells $chain]] + 1}]]
    }
    return $costs
}
