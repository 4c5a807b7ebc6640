# Hold cells at a scan-out port

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# Wire classes of a written netlist: every connection text of each
# instance, joined where an assign statement makes two names one wire
proc netlist_wires {path} {
    set text [regsub -all {//[^\n]*} [::test::read_file $path] ""]
    set parent [dict create]
    set insts [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement in {"" endmodule} || [regexp {^(module|input|output|wire)\s} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            set parent [wire_join $parent $left $right]
        } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
            set pins [dict create]
            set found [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^(){},\s]+)\s*\)} $body]
            if {[llength $found] != 3 * [regexp -all {\.\w+\s*\(} $body]} {
                error "unparsed connection in the written netlist: $statement"
            }
            foreach {all pin net} $found {
                dict set pins $pin $net
            }
            dict set insts [string trimleft $name \\] [dict create master $master pins $pins]
        } else {
            error "unparsed statement in the written netlist: $statement"
        }
    }
    return [dict create parent $parent insts $insts]
}

proc wire_root {parent name} {
    while {[dict exists $parent $name] && [dict get $parent $name] ne $name} {
        set name [dict get $parent $name]
    }
    return $name
}

proc wire_join {parent a b} {
    set a [wire_root $parent $a]
    set b [wire_root $parent $b]
    if {$a ne $b} {
        dict set parent $a $b
    }
    return $parent
}

# Drivers of each wire class, as instance/pin, from the pin directions in LEF
proc wire_drivers {wires} {
    set parent [dict get $wires parent]
    set drivers [dict create]
    foreach bterm [[::test::block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict lappend drivers [wire_root $parent [$bterm getName]] PORT/[$bterm getName]
        }
    }
    dict for {name inst} [dict get $wires insts] {
        set master [[ord::get_db] findMaster [dict get $inst master]]
        dict for {pin net} [dict get $inst pins] {
            if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict lappend drivers [wire_root $parent $net] $name/$pin
            }
        }
    }
    return $drivers
}

# Problems of the written netlist: a wire with two drivers, and the path from
# the port back through buffers and hold cells, which must reach the last
# scan cell's Q without coming round to a wire twice
proc written_port_problems {path port last hold_cells} {
    set wires [netlist_wires $path]
    set parent [dict get $wires parent]
    set insts [dict get $wires insts]
    set drivers [wire_drivers $wires]
    set problems {}
    dict for {wire list} $drivers {
        if {[llength $list] > 1} {
            lappend problems "written wire $wire has [llength $list] drivers: $list"
        }
    }

    set wire [wire_root $parent $port]
    set seen {}
    set path_cells {}
    while {1} {
        if {$wire in $seen} {
            lappend problems "the written netlist loops from port $port through $path_cells"
            break
        }
        lappend seen $wire
        if {![dict exists $drivers $wire]} {
            lappend problems "written wire $wire behind port $port has no driver"
            break
        }
        lassign [split [lindex [dict get $drivers $wire] 0] /] cell pin
        lappend path_cells $cell
        if {$cell eq $last && $pin eq "Q"} {
            break
        }
        set pins [dict get $insts $cell pins]
        if {![dict exists $pins A]} {
            lappend problems "port $port traces back to $cell/$pin, not to $last/Q"
            break
        }
        set wire [wire_root $parent [dict get $pins A]]
    }

    # The cell that drives the port's own wire is a hold cell whose input is
    # another wire
    set first [lindex $path_cells 0]
    if {$first ni $hold_cells} {
        lappend problems "port $port is driven by $first, not by a hold cell"
    } elseif {[dict get $insts $first pins X] ne $port
              || [dict get $insts $first pins A] eq $port} {
        lappend problems "hold cell $first is written with input [dict get $insts $first pins A]\
            and output [dict get $insts $first pins X]"
    }
    foreach cell $hold_cells {
        if {$cell ni $path_cells} {
            lappend problems "hold cell $cell is not on the written path to $port"
        }
    }
    return $problems
}

test reorder_port_keeps_its_net {a hold cell at a buffered scan-out port leaves the port on the net named after it, so the written netlist has no loop through the hold cells} -body {
    set port {scan_out[0]}
    ::test::stitch_case port_hold port_hold
    set last [lindex [::test::chain_cells [lindex [::test::traced [::test::spec port_hold]] 0]] end]

    # Buffer the port as the flow does after stitching
    foreach path [::test::slow_libs] {
        read_liberty $path
    }
    insert_buffer -net [::test::port_net $port] -load_pins [get_ports $port] \
        -buffer_cell sg13g2_buf_1 -buffer_name scan_port_buffer_1
    set buffer [lindex [::test::net_drivers [::test::port_net $port]] 0 0]
    ::test::expect {[::test::port_net $port] eq $port} \
        "the port buffer's output net is [::test::port_net $port], not named after the port"
    ::test::expect {[::test::master_of $buffer] eq "sg13g2_buf_1"} \
        "port $port is driven by $buffer, not by the port buffer"
    set stitched [::test::save_db stitched.odb]

    # Reorder with a hold miss at the port
    puts "reordering with a hold budget at $port"
    ::test::escan_ok reorder -spec [::test::spec port_hold] -scandef [::test::out_file stitch.scandef] \
        -slow_liberty [::test::slow_libs] -fast_liberty [::test::fast_libs] \
        -func_sdc [file join $::test::cases single_clock.func.sdc] \
        -shift_sdc [file join $::test::cases port_hold.shift.sdc] -out [file join $::test::work reorder]
    package require json
    set json [json::json2dict [::test::read_file [file join $::test::work reorder reorder.json]]]
    set hold_cells {}
    foreach link [dict get $json hold_margin links] {
        if {[dict get $link endpoint] eq $port} {
            set hold_cells [dict get $link hold_cells]
        }
    }
    ::test::expect {[llength $hold_cells] > 0} "reorder put no hold cell at $port"
    puts "hold cells at $port: $hold_cells"

    # Check the port's net in the database
    set problems {}
    set net [[[::test::block] findBTerm $port] getNet]
    if {[$net getName] ne $port} {
        lappend problems "port $port is on net [$net getName]"
    }
    foreach other [[::test::block] getNets] {
        if {[$other getName] eq $port && $other ne $net} {
            lappend problems "net $port lives on without its port, driven by\
                [::test::net_drivers $port], loads [::test::net_loads $port]"
        }
    }

    # Check the written netlist
    set verilog [file join $::test::work reordered.v]
    write_verilog $verilog
    lappend problems {*}[written_port_problems $verilog $port $last $hold_cells]

    # Check the chain
    foreach chain [::test::traced [::test::spec port_hold]] {
        lappend problems {*}[dict get $chain problems]
        if {[dict get $chain out] ne $port || [llength [::test::chain_cells $chain]] != 4} {
            lappend problems "chain from [dict get $chain in] ends at [dict get $chain out]\
                after [llength [::test::chain_cells $chain]] cells"
        }
    }

    # Replay the change list on the buffered database
    set reordered [::test::db_dump]
    set changes [file join $::test::work reorder reorder.changes.tcl]
    set replayed [::test::child replay $stitched [list apply {{changes} {
        ::test::escan_ok replay $changes
        ::test::db_dump
    }} $changes]]
    foreach line [::test::dump_diff $reordered $replayed] {
        lappend problems "replay differs: $line"
    }
    set problems
} -result {}

::test::finish
