# Test case netlist builder

namespace eval ::case {
    variable pins
    array set pins {
        sg13g2_sdfrbp_1  {CLK D RESET_B SCD SCE Q Q_N}
        sg13g2_sdfrbp_2  {CLK D RESET_B SCD SCE Q Q_N}
        sg13g2_sdfrbpq_1 {CLK D RESET_B SCD SCE Q}
        sg13g2_sdfrbpq_2 {CLK D RESET_B SCD SCE Q}
        sg13g2_sdfbbp_1  {CLK D RESET_B SET_B SCD SCE Q Q_N}
        sg13g2_dfrbp_1   {CLK D RESET_B Q Q_N}
        sg13g2_dfrbpq_1  {CLK D RESET_B Q}
    }
}

# Start a new case
proc ::case::reset {} {
    variable design ""
    variable die {}
    variable verilog ""
    variable hierarchy 0
    variable ports {}
    variable port_at
    variable insts {}
    variable inst_master
    variable inst_pins
    variable inst_at
    variable wires {}
    variable ring {}
    variable dont_touch {}
    variable lefs {}
    variable flop_q
    array unset port_at
    array unset inst_master
    array unset inst_pins
    array unset inst_at
    array unset flop_q
}

proc ::case::design {name args} {
    variable design $name
    variable die
    set options [dict merge {-die {200 200}} $args]
    set die [dict get $options -die]
}

# Use a hand-written netlist instead of a generated one
proc ::case::verilog {file} {
    variable verilog $file
}

# Read a macro's LEF from the platform after the standard cells
proc ::case::lef {file} {
    variable lefs
    lappend lefs $file
}

# Link the hand-written netlist with its modules kept
proc ::case::keep_hierarchy {} {
    variable hierarchy 1
}

# Declare ports
proc ::case::port {direction name args} {
    variable ports
    variable port_at
    set options [dict merge {-width 0 -at {} -tie {}} $args]
    set width [dict get $options -width]
    lappend ports [list $direction $name $width [dict get $options -tie]]
    set places [dict get $options -at]
    if {$width == 0} {
        if {[llength $places]} {
            set port_at($name) $places
        }
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            if {$bit < [llength $places]} {
                set port_at($name\[$bit\]) [lindex $places $bit]
            }
        }
    }
}

proc ::case::input {name args} {
    port input $name {*}$args
}

proc ::case::output {name args} {
    port output $name {*}$args
}

# Add an instance with its pin map
proc ::case::cell {name master pinmap args} {
    variable insts
    variable inst_master
    variable inst_pins
    variable inst_at
    if {[info exists inst_master($name)]} {
        error "case: instance $name declared twice"
    }
    lappend insts $name
    set inst_master($name) $master
    set inst_pins($name) $pinmap
    set options [dict merge {-at {}} $args]
    if {[llength [dict get $options -at]]} {
        set inst_at($name) [dict get $options -at]
    }
    foreach {pin net} $pinmap {
        wire $net
    }
}

proc ::case::wire {net} {
    variable wires
    if {$net ne "" && [lsearch -exact $wires $net] < 0} {
        lappend wires $net
    }
}

# Net name for a flop output
proc ::case::q_net {name} {
    return "[regsub -all {[^A-Za-z0-9_]} $name _]_q"
}

# Add a flop. By default its D comes from the flop declared before it, so
# every Q net carries one functional load as in a real block.
proc ::case::flop {name clock args} {
    variable pins
    variable ring
    variable flop_q
    set options [dict merge {
        -master sg13g2_sdfrbp_1 -at {} -d {} -q {} -reset rst_n -scd {} -sce {}
    } $args]
    set master [dict get $options -master]
    if {![info exists pins($master)]} {
        error "case: unknown flop master $master"
    }
    set q [dict get $options -q]
    if {$q eq ""} {
        set q [q_net $name]
    }
    set flop_q($name) $q
    set pinmap [list CLK $clock Q $q RESET_B [dict get $options -reset]]
    if {"SET_B" in $pins($master)} {
        lappend pinmap SET_B [dict get $options -reset]
    }
    if {[dict get $options -d] ne ""} {
        lappend pinmap D [dict get $options -d]
    } else {
        lappend ring $name
    }
    foreach pin {SCD SCE} {
        set net [dict get $options -[string tolower $pin]]
        if {$net ne "" && $pin in $pins($master)} {
            lappend pinmap $pin $net
        }
    }
    cell $name $master $pinmap -at [dict get $options -at]
}

# Place an instance of a hand-written netlist
proc ::case::place {name x y} {
    variable inst_at
    set inst_at($name) [list $x $y]
}

proc ::case::dont_touch {kind name} {
    variable dont_touch
    lappend dont_touch [list $kind $name]
}

# Close the functional ring of flops without an explicit D
proc ::case::close_ring {} {
    variable ring
    variable flop_q
    variable inst_pins
    set count [llength $ring]
    for {set index 0} {$index < $count} {incr index} {
        set name [lindex $ring $index]
        set previous [lindex $ring [expr {($index + $count - 1) % $count}]]
        lappend inst_pins($name) D $flop_q($previous)
    }
    set ring {}
}

proc ::case::identifier {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

proc ::case::net_ref {net} {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$} $net -> base bit]} {
        variable ports
        foreach port $ports {
            if {[lindex $port 1] eq $base && [lindex $port 2] > 0} {
                return $net
            }
        }
    }
    return [identifier $net]
}

# Write the generated netlist
proc ::case::write_verilog {file} {
    variable design
    variable ports
    variable insts
    variable inst_master
    variable inst_pins
    variable wires
    close_ring

    set port_names {}
    set port_nets {}
    set lines {}
    set tie_index 0
    set ties {}
    foreach port $ports {
        lassign $port direction name width tie
        lappend port_names $name
        if {$width == 0} {
            lappend lines "  $direction $name;"
            lappend port_nets $name
            set bits [list $name]
        } else {
            lappend lines "  $direction \[[expr {$width - 1}]:0\] $name;"
            set bits {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits "$name\[$bit\]"
                lappend port_nets "$name\[$bit\]"
            }
        }
        if {$tie ne ""} {
            foreach bit $bits {
                lappend ties [list "tie_${tie}_$tie_index" $bit $tie]
                incr tie_index
            }
        }
    }
    foreach net $wires {
        if {$net ni $port_nets} {
            lappend lines "  wire [identifier $net];"
        }
    }
    variable die
    variable port_at
    variable inst_at
    foreach tie $ties {
        lassign $tie name net level

        # Place each tie cell inside the core beside its port
        if {[info exists port_at($net)]} {
            lassign $port_at($net) x y
            lassign $die width height
            set inst_at($name) [list [expr {min(max($x, 12), $width - 15)}] \
                                     [expr {min(max($y, 12), $height - 16)}]]
        }
        switch -- $level {
            lo {
                lappend lines "  sg13g2_tielo $name (.L_LO([net_ref $net]));"
            }
            hi {
                lappend lines "  sg13g2_tiehi $name (.L_HI([net_ref $net]));"
            }
            lo_buffered {
                # Drive the port through a buffer, as the flow's port buffering leaves it
                lappend lines "  wire ${name}_net;"
                lappend lines "  sg13g2_tielo $name (.L_LO(${name}_net));"
                lappend lines "  sg13g2_buf_1 ${name}_buf (.A(${name}_net), .X([net_ref $net]));"
                if {[info exists inst_at($name)]} {
                    lassign $inst_at($name) x y
                    set inst_at(${name}_buf) [list [expr {$x - 4}] $y]
                }
            }
            default {
                error "case: unknown tie $level"
            }
        }
    }
    foreach name $insts {
        set connections {}
        foreach {pin net} $inst_pins($name) {
            lappend connections ".$pin\([net_ref $net]\)"
        }
        lappend lines "  $inst_master($name) [identifier $name] ([join $connections {, }]);"
    }

    set channel [open $file w]
    puts $channel "// Generated by the test case builder from the case script"
    puts $channel "module $design ([join $port_names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "endmodule"
    close $channel
}
