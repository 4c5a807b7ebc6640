# Stitch planner

namespace eval ::escan::plan {
    variable block
    variable pin_net
    variable port_net
    variable gained
    variable lost
    variable orphans
    variable counter
}

proc ::escan::plan::Spec {key default} {
    if {[info exists ::escan::model::spec]
            && [dict exists $::escan::model::spec $key]} {
        return [dict get $::escan::model::spec $key]
    }
    return $default
}

# Pins of the lockup latch: dict data, gate, out and reset (empty when
# the master has no reset)
proc ::escan::plan::latch_pins {} {
    set master [Spec lockup_cell sg13g2_dllrq_1]
    set result [dict create data D gate GATE_N out Q reset RESET_B]
    if {[info commands ::escan::liberty::loaded] eq ""
            || ![::escan::liberty::loaded]} {
        return $result
    }
    set found [::escan::liberty::latch_pins $master]
    if {![dict exists $found data] || ![dict exists $found enable]
            || ![dict exists $found out]} {
        error "escan: lockup cell $master is not a latch with data, enable\
            and output pins in Liberty" {} {ESCAN INPUT liberty}
    }
    set data [dict get $found data]
    set gate [dict get $found enable]
    set others {}
    foreach pin [::escan::liberty::pin_names $master] {
        if {[::escan::liberty::pin_direction $master $pin] eq "input"
                && $pin ni [list $data $gate]} {
            lappend others $pin
        }
    }
    if {[llength $others] > 1} {
        error "escan: lockup cell $master has inputs [join $others {, }]\
            beside data and gate; only one reset pin can be tied" \
            {} {ESCAN INPUT liberty}
    }
    return [dict create data $data gate $gate out [dict get $found out] \
        reset [lindex $others 0]]
}

# Planned connectivity

proc ::escan::plan::Reset {} {
    variable block
    variable pin_net
    variable port_net
    variable gained
    variable lost
    variable orphans
    variable counter
    set block [::escan::block]
    array unset pin_net
    array unset port_net
    array unset gained
    array unset lost
    array unset counter
    array set pin_net {}
    array set port_net {}
    array set gained {}
    array set lost {}
    array set counter {escan_lockup_ 0 escan_tie_ 0 escan_net_ 0}
    set orphans {}
    ::escan::journal::reset
}

proc ::escan::plan::Inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "escan: instance $name is not in the design" {} \
            {ESCAN INPUT state}
    }
    return $inst
}

proc ::escan::plan::PinNet {inst pin} {
    variable pin_net
    if {[info exists pin_net($inst/$pin)]} {
        return $pin_net($inst/$pin)
    }
    set iterm [[Inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "escan: instance $inst has no pin $pin" {} {ESCAN INPUT state}
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::escan::plan::PortNet {port} {
    variable block
    variable port_net
    if {[info exists port_net($port)]} {
        return $port_net($port)
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "escan: port $port is not in the design" {} {ESCAN INPUT name}
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::escan::plan::NewName {prefix} {
    variable block
    variable counter
    while {1} {
        set name $prefix$counter($prefix)
        incr counter($prefix)
        if {[info exists ::escan::model::retired($name)]} {
            continue
        }
        if {$prefix eq "escan_net_"} {
            if {[$block findNet $name] eq "NULL"} {
                return $name
            }
        } elseif {[$block findInst $name] eq "NULL"} {
            return $name
        }
    }
}

proc ::escan::plan::Connect {inst pin net {load 1}} {
    variable pin_net
    variable gained
    ::escan::journal::add pin_connect $inst $pin $net
    set pin_net($inst/$pin) $net
    if {$load} {
        incr gained($net)
    }
}

proc ::escan::plan::Disconnect {inst pin {load 1}} {
    variable pin_net
    variable lost
    variable orphans
    set net [PinNet $inst $pin]
    ::escan::journal::add pin_disconnect $inst $pin
    set pin_net($inst/$pin) ""
    if {$load} {
        incr lost($net)
        lappend orphans $net
    }
}

proc ::escan::plan::PortConnect {port net} {
    variable port_net
    variable gained
    ::escan::journal::add port_connect $port $net
    set port_net($port) $net
    incr gained($net)
}

proc ::escan::plan::PortDisconnect {port} {
    variable port_net
    variable lost
    variable orphans
    set net [PortNet $port]
    ::escan::journal::add port_disconnect $port
    set port_net($port) ""
    incr lost($net)
    lappend orphans $net
}

# Signal pins and ports on a net after the planned edits, as INST/PIN
# with 1 for a driver and 0 for a load, and as port names
proc ::escan::plan::NetPins {name} {
    variable block
    variable pin_net
    variable port_net
    set pins {}
    set ports {}

    # Keep the database's pins that the plan leaves in place
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![info exists pin_net($key)]} {
                dict set pins $key [$iterm isOutputSignal]
            }
        }
        foreach bterm [$net getBTerms] {
            if {![info exists port_net([$bterm getName])]} {
                lappend ports [$bterm getName]
            }
        }
    }

    # Add the pins that the plan puts there
    foreach key [array names pin_net] {
        if {$pin_net($key) eq $name} {
            set split [string last / $key]
            dict set pins $key [PinDrives [string range $key 0 [expr {$split - 1}]] \
                [string range $key [expr {$split + 1}] end]]
        }
    }
    foreach port [array names port_net] {
        if {$port_net($port) eq $name} {
            lappend ports $port
        }
    }
    return [list [lsort -stride 2 -index 0 $pins] [lsort $ports]]
}

# Whether a pin is an output, for a cell in the design or planned
proc ::escan::plan::PinDrives {inst pin} {
    variable block
    set handle [$block findInst $inst]
    if {$handle ne "NULL"} {
        set master [$handle getMaster]
    } else {
        set master ""
        foreach entry [::escan::journal::ops] {
            if {[lindex $entry 0] eq "inst_create" && [lindex $entry 1] eq $inst} {
                set master [[$block getDataBase] findMaster [lindex $entry 2]]
            }
        }
        if {$master eq "" || $master eq "NULL"} {
            error "escan: planned pin $inst/$pin belongs to no known cell" {} \
                {ESCAN INTERNAL}
        }
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "escan: cell $inst has no pin $pin" {} {ESCAN INTERNAL}
    }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

# Move an input pin onto a net, leaving it alone when it is there already
proc ::escan::plan::Drive {inst pin net} {
    set current [PinNet $inst $pin]
    if {$current eq $net} {
        return
    }
    if {$current ne ""} {
        Disconnect $inst $pin
    }
    Connect $inst $pin $net
}

# Net of an input port, created when the port has none
proc ::escan::plan::InputNet {port} {
    set net [PortNet $port]
    if {$net eq ""} {
        set net [NewName escan_net_]
        ::escan::journal::add net_create $net
        ::escan::journal::add port_connect $port $net
        set ::escan::plan::port_net($port) $net
    }
    return $net
}

# Net on a cell's output pin, created when the pin has none
proc ::escan::plan::OutputNet {inst pin} {
    set net [PinNet $inst $pin]
    if {$net eq ""} {
        set net [NewName escan_net_]
        ::escan::journal::add net_create $net
        Connect $inst $pin $net 0
    }
    return $net
}

proc ::escan::plan::Place {name near} {
    set inst [Inst $near]
    ::escan::journal::add inst_place $name {*}[$inst getLocation] \
        [$inst getOrient]
}

# Stitch

proc ::escan::plan::stitch {} {
    upvar #0 ::escan::model::cell cell
    upvar #0 ::escan::model::chain chain

    Reset
    Clones
    set enable_net [InputNet [Spec scan_enable ""]]

    for {set index 0} {$index < $::escan::model::chains} {incr index} {
        set driver [InputNet $chain($index,in)]
        set previous ""
        set elements {}
        foreach element $chain($index,elements) {
            if {[lindex $element 0] eq "latch"} {
                if {$previous eq ""} {
                    error "escan: chain $index starts with a latch" {} \
                        {ESCAN INTERNAL}
                }
                set latch [Lockup $previous $driver]
                set driver [PinNet $latch [dict get [latch_pins] out]]
                lappend elements [list latch $latch]
                continue
            }

            set id [lindex $element 1]
            set name $cell($id,name)
            if {$cell($id,dont_touch)} {
                if {[PinNet $name $cell($id,in)] ne $driver} {
                    error "escan: chain $index would change the scan-data\
                        link of dont-touch cell $name" {} {ESCAN INTERNAL}
                }
            } else {
                Drive $name $cell($id,enable) $enable_net
                Drive $name $cell($id,in) $driver
            }
            set driver [OutputNet $name $cell($id,out)]
            set previous $id
            lappend elements $element
        }

        # Move the scan-out port from its tie onto the chain's end
        set port $chain($index,out)
        set current [PortNet $port]
        if {$current ne $driver} {
            if {$current ne ""} {
                PortDisconnect $port
            }
            PortConnect $port $driver
        }
        set chain($index,elements) $elements
    }

    TieExcluded
    Sweep
    return [::escan::journal::count]
}

# Give each cloned region its own gate and gated clock. The clone takes
# every connected input of its gate, so enable and test enable stay shared.
proc ::escan::plan::Clones {} {
    upvar #0 ::escan::model::cell cell
    upvar #0 ::escan::model::clone clone

    set gates {}
    foreach key [array names clone *,names] {
        lappend gates [string range $key 0 end-6]
    }
    foreach gate [lsort $gates] {
        set inst [Inst $gate]
        set master [[$inst getMaster] getName]
        set out [dict get [::escan::read::gate_of $master] out]
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                lappend inputs [[$iterm getMTerm] getName] [$net getName]
            }
        }

        foreach name $clone($gate,names) \
                region [lrange $clone($gate,regions) 1 end] {
            lassign [::escan::clone::centroid $region] x y
            ::escan::journal::add inst_create $name $master
            ::escan::journal::add inst_place $name \
                [expr {round($x * $::escan::model::dbu)}] \
                [expr {round($y * $::escan::model::dbu)}] R0
            foreach {pin net} $inputs {
                Connect $name $pin $net
            }
            set net [::escan::clone::net_of $name]
            ::escan::journal::add net_create $net
            Connect $name $out $net 0
            foreach id $region {
                Disconnect $cell($id,name) $cell($id,clock_pin)
                Connect $cell($id,name) $cell($id,clock_pin) $net
            }
        }
    }
}

# Build a lockup latch after cell LAUNCH, fed from net DRIVER
proc ::escan::plan::Lockup {launch driver} {
    upvar #0 ::escan::model::cell cell
    set pins [latch_pins]
    set master [Spec lockup_cell sg13g2_dllrq_1]
    set launch_name $cell($launch,name)

    # Find the clock net at the launching cell
    if {[info exists cell($launch,clock_pin)]} {
        set clock_pin $cell($launch,clock_pin)
    } else {
        set clock_pin [::escan::liberty::clock_pin $cell($launch,master)]
        if {$clock_pin eq ""} {
            error "escan: scan cell master $cell($launch,master) has no clock\
                pin in Liberty" {} {ESCAN INPUT liberty}
        }
        set clock_pin [dict get $clock_pin pin]
    }
    set clock_net [PinNet $launch_name $clock_pin]
    if {$clock_net eq ""} {
        error "escan: the clock pin of $launch_name is not connected" {} \
            {ESCAN INPUT state}
    }

    # Create the latch beside the launching cell
    set latch [NewName escan_lockup_]
    set out_net [NewName escan_net_]
    ::escan::journal::add inst_create $latch $master
    Place $latch $launch_name
    ::escan::journal::add net_create $out_net
    Connect $latch [dict get $pins data] $driver
    Connect $latch [dict get $pins gate] $clock_net
    Connect $latch [dict get $pins out] $out_net 0

    # Tie its reset inactive with a tie cell of its own
    if {[dict get $pins reset] ne ""} {
        set tie [NewName escan_tie_]
        set tie_net [NewName escan_net_]
        ::escan::journal::add inst_create $tie [Spec tie_high_cell sg13g2_tiehi]
        Place $tie $launch_name
        ::escan::journal::add net_create $tie_net
        Connect $tie [Spec tie_high_pin L_HI] $tie_net 0
        Connect $latch [dict get $pins reset] $tie_net
    }
    return $latch
}

# Tie the floating scan pins of excluded cells low, so that they never
# shift and never float
proc ::escan::plan::TieExcluded {} {
    upvar #0 ::escan::model::cell cell
    for {set id 0} {$id < $::escan::model::cells} {incr id} {
        if {!$cell($id,excluded) || $cell($id,dont_touch)} {
            continue
        }
        set name $cell($id,name)
        set floating {}
        foreach pin [list $cell($id,enable) $cell($id,in)] {
            if {[PinNet $name $pin] eq ""} {
                lappend floating $pin
            }
        }
        if {[llength $floating] == 0} {
            continue
        }
        set tie [NewName escan_tie_]
        set net [NewName escan_net_]
        ::escan::journal::add inst_create $tie [Spec tie_low_cell sg13g2_tielo]
        Place $tie $name
        ::escan::journal::add net_create $net
        Connect $tie [Spec tie_low_pin L_LO] $net 0
        foreach pin $floating {
            Connect $name $pin $net
        }
    }
}

# Delete the tie cells, buffers and nets that the edits left without a load
proc ::escan::plan::Sweep {} {
    variable orphans
    variable gained
    variable lost
    variable block
    upvar #0 ::escan::model::cell cell

    set scan_names {}
    for {set id 0} {$id < $::escan::model::cells} {incr id} {
        dict set scan_names $cell($id,name) 1
    }

    set seen {}
    while {[llength $orphans] > 0} {
        set orphans [lassign $orphans name]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }

        # Count the loads left after the planned edits
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                set drivers port
                break
            }
            incr loads
        }
        foreach array {gained lost} sign {1 -1} {
            if {[info exists ${array}($name)]} {
                incr loads [expr {$sign * [set ${array}($name)]}]
            }
        }
        if {$loads > 0 || $drivers eq "port" || [llength $drivers] > 1} {
            continue
        }

        # Remove a single tie or buffer driver, then the net
        if {[llength $drivers] == 1} {
            set inst [[lindex $drivers 0] getInst]
            set inst_name [$inst getName]
            if {[dict exists $scan_names $inst_name] || ![Removable $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}
                        || [PinNet $inst_name $pin] eq ""} {
                    continue
                }
                Disconnect $inst_name $pin [expr {![$iterm isOutputSignal]}]
            }
            ::escan::journal::add inst_delete $inst_name
        }
        ::escan::journal::add net_delete $name
    }
}

proc ::escan::plan::Removable {inst} {
    if {[$inst isDoNotTouch]
            || ![string match CORE* [[$inst getMaster] getType]]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch -- [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    return [expr {$inputs <= 1 && $outputs == 1}]
}
