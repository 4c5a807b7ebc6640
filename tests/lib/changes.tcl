# Change list reader

namespace eval ::changes {
    variable arity
    array set arity {
        net_create 1 net_delete 1 inst_create 2 inst_delete 1 pin_connect 3
        pin_disconnect 2 port_connect 2 port_disconnect 1 inst_place 4
    }
}

# Parse a change list and return its design, units and primitives
proc ::changes::parse {text} {
    variable arity
    set lines [split [string trimright $text \n] \n]
    set first [lindex $lines 0]
    if {[catch {llength $first}] || [lindex $first 0] ne "escan::replay::begin" || [llength $first] != 3} {
        error "changes: first line is not 'escan::replay::begin DESIGN DBU_PER_MICRON': $first"
    }
    set last [lindex $lines end]
    if {[catch {llength $last}] || [lindex $last 0] ne "escan::replay::end" || [llength $last] != 2} {
        error "changes: last line is not 'escan::replay::end COUNT': $last"
    }
    set primitives {}
    set number 1
    foreach line [lrange $lines 1 end-1] {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            continue
        }
        if {[catch {llength $trimmed}]} {
            error "changes: line $number is not a Tcl list: $line"
        }
        set command [lindex $trimmed 0]
        if {![regexp {^escan::replay::([a-z_]+)$} $command -> primitive]
            || ![info exists arity($primitive)]} {
            error "changes: line $number has an unknown primitive: $line"
        }
        if {[llength $trimmed] - 1 != $arity($primitive)} {
            error "changes: line $number gives $primitive [expr {[llength $trimmed] - 1}] arguments: $line"
        }
        lappend primitives [list $primitive {*}[lrange $trimmed 1 end]]
    }
    if {[lindex $last 1] != [llength $primitives]} {
        error "changes: end line counts [lindex $last 1] primitives, the list holds [llength $primitives]"
    }
    return [dict create design [lindex $first 1] dbu [lindex $first 2] primitives $primitives]
}

proc ::changes::read {path} {
    set channel [open $path r]
    set text [::read $channel]
    close $channel
    return [parse $text]
}
