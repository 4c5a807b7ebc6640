# Change-list replay

namespace eval ::escan::replay {
    variable primitives {
        net_create net_delete inst_create inst_delete pin_connect
        pin_disconnect port_connect port_disconnect inst_place
    }
    variable open 0
    variable where ""
}

proc ::escan::replay::Reject {message} {
    variable where
    error "escan: change list${where}: $message" {} {ESCAN INPUT changes}
}

# Start a list: the session must hold the design it was made from
proc ::escan::replay::begin {args} {
    variable open
    if {[llength $args] != 2} {
        Reject "begin takes a design name and database units per micron"
    }
    lassign $args design dbu
    if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
        Reject "no design is loaded"
    }
    if {$design ne [$block getName]} {
        Reject "made for design $design, but the session holds [$block getName]"
    }
    if {$dbu ne [$block getDbUnitsPerMicron]} {
        Reject "made at $dbu database units per micron, but the session has\
            [$block getDbUnitsPerMicron]"
    }
    ::escan::read::require_flat $block replay
    ::escan::journal::reset
    set open 1
}

proc ::escan::replay::Record {op arguments} {
    variable open
    if {!$open} {
        Reject "$op comes before begin"
    }
    if {[catch {::escan::journal::add $op {*}$arguments} message]} {
        regsub {^escan: } $message {} message
        Reject $message
    }
}

foreach op $::escan::replay::primitives {
    proc ::escan::replay::$op {args} "Record $op \$args"
}

# Check the whole list against the session, then apply it
proc ::escan::replay::end {args} {
    variable open
    if {!$open} {
        Reject "end comes before begin"
    }
    set open 0
    if {[llength $args] != 1 || ![string is entier -strict [lindex $args 0]]} {
        Reject "end takes the count of primitives"
    }
    set count [::escan::journal::count]
    if {[lindex $args 0] != $count} {
        Reject "end counts [lindex $args 0] primitives, but the list holds $count"
    }
    ::escan::journal::validate -class changes -liberty 0
    ::escan::journal::apply
    return $count
}

# Parse every line before the first edit, without evaluating the file
proc ::escan::replay::run {file} {
    variable where
    try {
        return [Run $file]
    } finally {
        set where ""
    }
}

proc ::escan::replay::Run {file} {
    variable primitives
    variable where
    variable open

    if {![file readable $file]} {
        error "escan: change list $file cannot be read" {} {ESCAN INPUT file}
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel

    set commands {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set where " line $number"
        if {![string is list $line] || [llength $line] == 0} {
            Reject "not a command: $line"
        }
        set words [lassign $line name]
        if {![regexp {^(?:::)?escan::replay::(\w+)$} $name -> op]
                || $op ni [list begin end {*}$primitives]} {
            Reject "unknown command $name"
        }
        lappend commands $number $op $words
    }

    set where ""
    if {[llength $commands] == 0} {
        Reject "$file is empty"
    }
    if {[lindex $commands 1] ne "begin"} {
        set where " line [lindex $commands 0]"
        Reject "the first command must be escan::replay::begin"
    }
    if {[lindex $commands end-1] ne "end"} {
        set where " line [lindex $commands end-2]"
        Reject "the last command must be escan::replay::end"
    }

    set open 0
    foreach {number op words} $commands {
        set where " line $number"
        if {$op in {begin end} && $number != [lindex $commands 0]
                && $number != [lindex $commands end-2]} {
            Reject "$op may stand only on the first or last line"
        }
        if {$op eq "end"} {
            break
        }
        $op {*}$words
    }
    set where ""
    return [end {*}$words]
}
