# Edit journal

namespace eval ::escan::journal {
    variable ops {}
    variable undo {}
    variable arity {
        net_create 1 net_delete 1 inst_create 2 inst_delete 1
        pin_connect 3 pin_disconnect 2 port_connect 2 port_disconnect 1
        inst_place 4
    }
    variable orients {R0 R90 R180 R270 MY MX MXR90 MYR90}

    # Raise before edit N of the next apply, to exercise the undo path
    variable fail_at -1

    # Inverses of every apply since the last forget, for a command that
    # applies its edits in several batches
    variable history {}
}

proc ::escan::journal::reset {} {
    variable ops
    variable undo
    set ops {}
    set undo {}
}

proc ::escan::journal::ops {} {
    variable ops
    return $ops
}

proc ::escan::journal::count {} {
    variable ops
    return [llength $ops]
}

proc ::escan::journal::add {op args} {
    variable ops
    variable arity
    variable orients

    # Check the shape of the primitive
    if {![dict exists $arity $op]} {
        error "escan: unknown edit primitive '$op'" {} {ESCAN INTERNAL}
    }
    if {[llength $args] != [dict get $arity $op]} {
        error "escan: $op takes [dict get $arity $op] argument(s), got\
            [llength $args]" {} {ESCAN INTERNAL}
    }
    foreach name $args {
        if {$name eq ""} {
            error "escan: $op has an empty name" {} {ESCAN INTERNAL}
        }
    }
    if {$op eq "inst_place"} {
        lassign $args inst x y orient
        if {![string is entier -strict $x] || ![string is entier -strict $y]} {
            error "escan: inst_place $inst needs integer database units,\
                got '$x $y'" {} {ESCAN INTERNAL}
        }
        if {$orient ni $orients} {
            error "escan: inst_place $inst has unknown orientation '$orient'" \
                {} {ESCAN INTERNAL}
        }
    }

    lappend ops [list $op {*}$args]
    return [llength $ops]
}

# Validation

proc ::escan::journal::validate {args} {
    variable ops
    variable class
    variable block
    variable checked_liberty

    set options [dict merge {-class state -liberty 1} $args]
    set class [dict get $options -class]
    set checked_liberty [dict get $options -liberty]

    set block [Block $class]
    VirtualReset

    set index 0
    foreach entry $ops {
        set arguments [lassign $entry op]
        if {[catch {Check$op {*}$arguments} message details]} {
            set code [dict get $details -errorcode]
            if {[lindex $code 0] ne "ESCAN"} {
                return -options $details $message
            }
            error "escan: edit [expr {$index + 1}] ($entry): $message" {} $code
        }
        incr index
    }
    PortNames
    VirtualReset
    return $index
}

# Refuse a list that leaves a port off the net that bears its name while
# that net lives on. A Verilog netlist joins a port and the net of its name
# into one wire, so the two nets would short.
proc ::escan::journal::PortNames {} {
    variable ops
    variable class
    variable block
    variable vport

    # Find the ports that the list moves or names a new net after
    set ports [array names vport]
    foreach entry $ops {
        if {[lindex $entry 0] eq "net_create"
                && [$block findBTerm [lindex $entry 1]] ne "NULL"} {
            lappend ports [lindex $entry 1]
        }
    }

    foreach port [lsort -unique $ports] {
        set net [PortNet $port]
        if {$net eq $port || [lindex [NetState $port] 0] ni {db new}} {
            continue
        }
        set held [expr {$net eq "" ? "no net" : "net $net"}]
        set message "escan: the edits leave port $port on $held while the\
            net $port lives on, so a Verilog netlist would join the two nets"
        if {$class eq "changes"} {
            error $message {} {ESCAN INPUT changes}
        }
        error $message {} {ESCAN INTERNAL}
    }
}

proc ::escan::journal::Block {class} {
    if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
        error "escan: no design is loaded" {} [list ESCAN INPUT $class]
    }
    return $block
}

proc ::escan::journal::VirtualReset {} {
    variable vinst
    variable vnet
    variable vpin
    variable vport
    variable vloads
    variable vdrivers
    array unset vinst
    array unset vnet
    array unset vpin
    array unset vport
    array unset vloads
    array unset vdrivers
    array set vinst {}
    array set vnet {}
    array set vpin {}
    array set vport {}
    array set vloads {}
    array set vdrivers {}
}

proc ::escan::journal::Reject {message {override ""}} {
    variable class
    set code [expr {$override eq "" ? $class : $override}]
    error $message {} [list ESCAN INPUT $code]
}

# Return {db HANDLE}, {new MASTER}, gone or none for an instance
proc ::escan::journal::InstState {name} {
    variable vinst
    variable block
    if {![info exists vinst($name)]} {
        set handle [$block findInst $name]
        set vinst($name) [expr {$handle eq "NULL" ? "none" : [list db $handle]}]
    }
    return $vinst($name)
}

# Return {db HANDLE}, new, gone or none for a net
proc ::escan::journal::NetState {name} {
    variable vnet
    variable block
    if {![info exists vnet($name)]} {
        set handle [$block findNet $name]
        set vnet($name) [expr {$handle eq "NULL" ? "none" : [list db $handle]}]
    }
    return $vnet($name)
}

proc ::escan::journal::LiveInst {name} {
    set state [InstState $name]
    switch -- [lindex $state 0] {
        none { Reject "instance $name does not exist" }
        gone { Reject "instance $name was deleted earlier in the list" }
        db {
            if {[[lindex $state 1] isDoNotTouch]} {
                Reject "instance $name is dont-touch"
            }
        }
    }
    return $state
}

proc ::escan::journal::LiveNet {name} {
    set state [NetState $name]
    switch -- [lindex $state 0] {
        none { Reject "net $name does not exist" }
        gone { Reject "net $name was deleted earlier in the list" }
        db {
            set handle [lindex $state 1]
            if {[$handle isDoNotTouch]} {
                Reject "net $name is dont-touch"
            }
            if {[$handle isSpecial] || [$handle getSigType] in {POWER GROUND}} {
                Reject "net $name is a supply net"
            }
        }
    }
    return $state
}

# Return the direction of a signal pin, rejecting supply and missing pins
proc ::escan::journal::PinDirection {inst pin state} {
    variable block
    if {[lindex $state 0] eq "db"} {
        set master [[lindex $state 1] getMaster]
    } else {
        set master [[$block getDataBase] findMaster [lindex $state 1]]
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        Reject "instance $inst ([$master getName]) has no pin $pin"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        Reject "pin $inst/$pin is a supply pin"
    }
    return [$mterm getIoType]
}

proc ::escan::journal::PinNet {inst pin state} {
    variable vpin
    set key $inst/$pin
    if {[info exists vpin($key)]} {
        return $vpin($key)
    }
    if {[lindex $state 0] ne "db"} {
        return ""
    }
    set net [[[lindex $state 1] findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::escan::journal::PortNet {port} {
    variable vport
    variable block
    if {[info exists vport($port)]} {
        return $vport($port)
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        Reject "port $port does not exist"
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::escan::journal::PortDirection {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        Reject "port $port does not exist"
    }
    return [$bterm getIoType]
}

# Pins and drivers on a net at this point of the list
proc ::escan::journal::NetLoads {name} {
    variable vloads
    set count [expr {[info exists vloads($name)] ? $vloads($name) : 0}]
    set state [NetState $name]
    if {[lindex $state 0] eq "db"} {
        set handle [lindex $state 1]
        incr count [expr {[$handle getITermCount] + [$handle getBTermCount]}]
    }
    return $count
}

proc ::escan::journal::NetDrivers {name} {
    variable vdrivers
    variable vnet
    set state [NetState $name]
    if {![info exists vdrivers($name)]} {
        set vdrivers($name) 0
        if {[lindex $state 0] eq "db"} {
            set handle [lindex $state 1]
            foreach iterm [$handle getITerms] {
                if {[$iterm isOutputSignal]} {
                    incr vdrivers($name)
                }
            }
            foreach bterm [$handle getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} {
                    incr vdrivers($name)
                }
            }
        }
    }
    return $vdrivers($name)
}

proc ::escan::journal::Attach {net drives} {
    variable vloads
    variable vdrivers
    set count [NetDrivers $net]
    if {$drives} {
        if {$count > 0} {
            Reject "net $net already has a driver"
        }
        incr vdrivers($net)
    }
    incr vloads($net)
}

proc ::escan::journal::Detach {net drives} {
    variable vloads
    variable vdrivers
    NetDrivers $net
    if {$drives} {
        incr vdrivers($net) -1
    }
    incr vloads($net) -1
}

proc ::escan::journal::Checknet_create {name} {
    variable vnet
    variable vloads
    variable vdrivers
    if {[lindex [NetState $name] 0] ni {none gone}} {
        Reject "net name $name is in use"
    }
    set vnet($name) new
    set vloads($name) 0
    set vdrivers($name) 0
}

proc ::escan::journal::Checknet_delete {name} {
    variable vnet
    LiveNet $name
    set count [NetLoads $name]
    if {$count != 0} {
        Reject "net $name still has $count pins"
    }
    set vnet($name) gone
}

proc ::escan::journal::Checkinst_create {name master} {
    variable vinst
    variable block
    variable checked_liberty
    if {[lindex [InstState $name] 0] ni {none gone}} {
        Reject "instance name $name is in use"
    }
    if {[[$block getDataBase] findMaster $master] eq "NULL"} {
        Reject "master $master is not in the loaded LEF"
    }
    if {$checked_liberty && ![::escan::liberty::has_cell $master]} {
        Reject "master $master lacks Liberty at the slow or the fast corner" \
            liberty
    }
    set vinst($name) [list new $master]
}

proc ::escan::journal::Checkinst_delete {name} {
    variable vinst
    variable block
    set state [LiveInst $name]
    if {[lindex $state 0] eq "db"} {
        set master [[lindex $state 1] getMaster]
    } else {
        set master [[$block getDataBase] findMaster [lindex $state 1]]
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [PinNet $name $pin $state]
        if {$net ne ""} {
            Reject "pin $name/$pin is still on net $net"
        }
    }
    set vinst($name) gone
}

proc ::escan::journal::Checkpin_connect {inst pin net} {
    variable vpin
    set state [LiveInst $inst]
    set direction [PinDirection $inst $pin $state]
    set current [PinNet $inst $pin $state]
    if {$current ne ""} {
        Reject "pin $inst/$pin is on net $current; disconnect it first"
    }
    LiveNet $net
    Attach $net [expr {$direction eq "OUTPUT"}]
    set vpin($inst/$pin) $net
}

proc ::escan::journal::Checkpin_disconnect {inst pin} {
    variable vpin
    set state [LiveInst $inst]
    set direction [PinDirection $inst $pin $state]
    set current [PinNet $inst $pin $state]
    if {$current eq ""} {
        Reject "pin $inst/$pin is not connected"
    }
    LiveNet $current
    Detach $current [expr {$direction eq "OUTPUT"}]
    set vpin($inst/$pin) ""
}

proc ::escan::journal::Checkport_connect {port net} {
    variable vport
    set current [PortNet $port]
    if {$current ne ""} {
        Reject "port $port is on net $current; disconnect it first"
    }
    LiveNet $net
    Attach $net [expr {[PortDirection $port] in {INPUT INOUT}}]
    set vport($port) $net
}

proc ::escan::journal::Checkport_disconnect {port} {
    variable vport
    set current [PortNet $port]
    if {$current eq ""} {
        Reject "port $port is not connected"
    }
    LiveNet $current
    Detach $current [expr {[PortDirection $port] in {INPUT INOUT}}]
    set vport($port) ""
}

proc ::escan::journal::Checkinst_place {inst x y orient} {
    LiveInst $inst
}

# Apply with undo

proc ::escan::journal::apply {} {
    variable ops
    variable undo
    variable fail_at

    set block [Block state]
    set undo {}
    set index 0
    foreach entry $ops {
        set arguments [lassign $entry op]
        set failed [catch {
            if {$index == $fail_at} {
                error "forced failure"
            }
            Do$op $block {*}$arguments
        } message]
        if {$failed} {
            set restored [Undo $block]
            error "escan: edit [expr {$index + 1}] ($entry) failed: $message;\
                $restored edits undone" {} {ESCAN INTERNAL}
        }
        incr index
    }
    variable history
    lappend history {*}$undo
    set undo {}
    return $index
}

proc ::escan::journal::forget {} {
    variable history {}
}

# Undo every batch applied since the last forget, newest first
proc ::escan::journal::rollback {} {
    variable history
    set block [Block state]
    set count 0
    foreach inverse [lreverse $history] {
        {*}$inverse $block
        incr count
    }
    set history {}
    return $count
}

proc ::escan::journal::Undo {block} {
    variable undo
    set count 0
    foreach inverse [lreverse $undo] {
        {*}$inverse $block
        incr count
    }
    set undo {}
    return $count
}

proc ::escan::journal::Find {block kind name} {
    switch -- $kind {
        inst { set handle [$block findInst $name] }
        net { set handle [$block findNet $name] }
        port { set handle [$block findBTerm $name] }
    }
    if {$handle eq "NULL"} {
        error "$kind $name not found"
    }
    return $handle
}

proc ::escan::journal::FindITerm {block inst pin} {
    set iterm [[Find $block inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pin $inst/$pin not found"
    }
    return $iterm
}

proc ::escan::journal::Donet_create {block name} {
    variable undo
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "net $name could not be created"
    }
    lappend undo [list ::escan::journal::DestroyNet $name]
}

proc ::escan::journal::Donet_delete {block name} {
    variable undo
    set net [Find $block net $name]
    set saved [list [$net getSigType] [$net getWireType]]
    odb::dbNet_destroy $net
    lappend undo [list ::escan::journal::RestoreNet $name {*}$saved]
}

proc ::escan::journal::DestroyNet {name block} {
    odb::dbNet_destroy [Find $block net $name]
}

proc ::escan::journal::RestoreNet {name sig_type wire_type block} {
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig_type
    $net setWireType $wire_type
}

# Supply pins follow the block's global-connect rules, as a flow's own
# global_connect would connect them
proc ::escan::journal::Doinst_create {block name master_name} {
    variable undo
    set master [[$block getDataBase] findMaster $master_name]
    if {$master eq "NULL"} {
        error "master $master_name not found"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name could not be created"
    }
    lappend undo [list ::escan::journal::DestroyInst $name]
    foreach rule [$block getGlobalConnects] {
        $rule connect $inst 0
    }
}

proc ::escan::journal::Doinst_delete {block name} {
    variable undo
    set inst [Find $block inst $name]
    set supplies {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend supplies [[$iterm getMTerm] getName] [$net getName]
        }
    }
    set saved [list [[$inst getMaster] getName] [$inst getOrient] \
        [$inst getLocation] [$inst getPlacementStatus] [$inst getSourceType] \
        $supplies]
    odb::dbInst_destroy $inst
    lappend undo [list ::escan::journal::RestoreInst $name {*}$saved]
}

proc ::escan::journal::DestroyInst {name block} {
    odb::dbInst_destroy [Find $block inst $name]
}

proc ::escan::journal::RestoreInst {name master_name orient location status source
        supplies block} {
    set master [[$block getDataBase] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    $inst setSourceType $source
    foreach {pin net} $supplies {
        [$inst findITerm $pin] connect [Find $block net $net]
    }
}

proc ::escan::journal::Dopin_connect {block inst pin net} {
    variable undo
    set iterm [FindITerm $block $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "pin $inst/$pin is already connected"
    }
    $iterm connect [Find $block net $net]
    lappend undo [list ::escan::journal::PinOff $inst $pin]
}

proc ::escan::journal::Dopin_disconnect {block inst pin} {
    variable undo
    set iterm [FindITerm $block $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "pin $inst/$pin is not connected"
    }
    set name [$net getName]
    $iterm disconnect
    lappend undo [list ::escan::journal::PinOn $inst $pin $name]
}

proc ::escan::journal::PinOff {inst pin block} {
    [FindITerm $block $inst $pin] disconnect
}

proc ::escan::journal::PinOn {inst pin net block} {
    [FindITerm $block $inst $pin] connect [Find $block net $net]
}

proc ::escan::journal::Doport_connect {block port net} {
    variable undo
    set bterm [Find $block port $port]
    if {[$bterm getNet] ne "NULL"} {
        error "port $port is already connected"
    }
    $bterm connect [Find $block net $net]
    lappend undo [list ::escan::journal::PortOff $port]
}

proc ::escan::journal::Doport_disconnect {block port} {
    variable undo
    set bterm [Find $block port $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $port is not connected"
    }
    set name [$net getName]
    $bterm disconnect
    lappend undo [list ::escan::journal::PortOn $port $name]
}

proc ::escan::journal::PortOff {port block} {
    [Find $block port $port] disconnect
}

proc ::escan::journal::PortOn {port net block} {
    [Find $block port $port] connect [Find $block net $net]
}

# Set the orientation ahead of the location, since odb keeps the
# lower-left corner of the placed outline at the given point
proc ::escan::journal::Doinst_place {block name x y orient} {
    variable undo
    set inst [Find $block inst $name]
    lappend undo [list ::escan::journal::Place $name [$inst getOrient] \
        {*}[$inst getLocation] [$inst getPlacementStatus]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc ::escan::journal::Place {name orient x y status block} {
    set inst [Find $block inst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Change list

proc ::escan::journal::write {file} {
    variable ops
    set block [Block state]
    set design [$block getName]
    set dbu [$block getDbUnitsPerMicron]

    set channel [open $file w]
    puts $channel [list escan::replay::begin $design $dbu]
    foreach entry $ops {
        puts $channel [list escan::replay::[lindex $entry 0] {*}[lrange $entry 1 end]]
    }
    puts $channel [list escan::replay::end [llength $ops]]
    close $channel
    return [llength $ops]
}
