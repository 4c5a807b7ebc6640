# SCANDEF writer and reader

namespace eval ::escan::scandef {}

proc ::escan::scandef::Design {} {
    if {[info exists ::escan::model::design]} {
        return $::escan::model::design
    }
    return [[ord::get_db_block] getName]
}

# Split one chain's elements into pieces: a new piece starts at every
# latch, every change of clock key and at both ends of a fixed segment
proc ::escan::scandef::Pieces {chain} {
    upvar #0 ::escan::model::cell cell
    upvar #0 ::escan::model::chain model_chain

    set pieces {}
    set piece {}
    set latch ""
    set previous ""
    foreach element $model_chain($chain,elements) {
        lassign $element kind id
        if {$kind eq "latch"} {
            if {$previous eq "" || $latch ne ""} {
                error "escan: chain $chain has a latch that does not stand\
                    between two cells" {} {ESCAN INTERNAL}
            }
            if {$id eq ""} {
                error "escan: chain $chain has a latch without an instance\
                    name; plan the edits first" {} {ESCAN INTERNAL}
            }
            set latch $id
            continue
        }
        set segment $cell($id,segment)
        if {$piece ne "" && ($latch ne ""
                || $cell($id,key) ne $cell($previous,key)
                || $segment ne $cell($previous,segment))} {
            lappend pieces $piece
            set piece {}
        }
        if {$piece eq ""} {
            set piece [dict create key $cell($id,key) \
                kind [expr {$segment eq "" ? "floating" : "ordered"}] \
                latch $latch cells {}]
        }
        dict lappend piece cells $id
        set latch ""
        set previous $id
    }
    if {$latch ne ""} {
        error "escan: chain $chain ends on a latch" {} {ESCAN INTERNAL}
    }
    if {$piece ne ""} {
        lappend pieces $piece
    }
    return $pieces
}

proc ::escan::scandef::write {file} {
    upvar #0 ::escan::model::cell cell
    upvar #0 ::escan::model::chain model_chain
    set limit $::escan::model::max_length
    set latch_in [dict get [::escan::plan::latch_pins] data]
    set latch_out [dict get [::escan::plan::latch_pins] out]

    # Collect the pieces of every chain
    set pieces {}
    for {set chain 0} {$chain < $::escan::model::chains} {incr chain} {
        lappend pieces [Pieces $chain]
    }
    set total 0
    foreach list $pieces {
        incr total [expr {max(1, [llength $list])}]
    }

    set channel [open $file w]
    puts $channel "VERSION 5.8 ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DESIGN [Design] ;"
    puts $channel ""
    puts $channel "SCANCHAINS $total ;"

    for {set chain 0} {$chain < $::escan::model::chains} {incr chain} {
        set list [lindex $pieces $chain]
        set count [llength $list]

        # Write an empty chain as a single piece from port to port
        if {$count == 0} {
            puts $channel "- chain${chain}_0"
            puts $channel "  + START PIN $model_chain($chain,in)"
            puts $channel "  + STOP PIN $model_chain($chain,out) ;"
            continue
        }

        for {set index 0} {$index < $count} {incr index} {
            set piece [lindex $list $index]
            set cells [dict get $piece cells]
            set first [lindex $cells 0]
            set last [lindex $cells end]

            # Find the boundary elements on both sides
            if {$index == 0} {
                set start "PIN $model_chain($chain,in)"
            } elseif {[dict get $piece latch] ne ""} {
                set start "[dict get $piece latch] $latch_out"
            } else {
                set before [lindex [dict get [lindex $list $index-1] cells] end]
                set start "$cell($before,name) $cell($before,out)"
            }
            if {$index == $count - 1} {
                set stop "PIN $model_chain($chain,out)"
            } else {
                set next [lindex $list $index+1]
                if {[dict get $next latch] ne ""} {
                    set stop "[dict get $next latch] $latch_in"
                } else {
                    set after [lindex [dict get $next cells] 0]
                    set stop "$cell($after,name) $cell($after,in)"
                }
            }

            puts $channel "- chain${chain}_$index"
            puts $channel "  + PARTITION [dict get $piece key] MAXBITS $limit"
            puts $channel "  + START $start"
            puts $channel "  + [string toupper [dict get $piece kind]]"
            foreach id $cells {
                puts $channel "     $cell($id,name) ( IN $cell($id,in) )\
                    ( OUT $cell($id,out) )"
            }
            puts $channel "  + STOP $stop ;"
        }
    }
    puts $channel "END SCANCHAINS"
    puts $channel ""
    puts $channel "END DESIGN"
    close $channel
    return $total
}

# Reader

proc ::escan::scandef::Reject {message} {
    variable file
    error "escan: SCANDEF $file: $message" {} {ESCAN INPUT scandef}
}

proc ::escan::scandef::Next {} {
    variable tokens
    variable position
    if {$position >= [llength $tokens]} {
        Reject "ends early"
    }
    set token [lindex $tokens $position]
    incr position
    return $token
}

proc ::escan::scandef::Peek {} {
    variable tokens
    variable position
    return [lindex $tokens $position]
}

proc ::escan::scandef::Expect {want} {
    set token [Next]
    if {$token ne $want} {
        Reject "expected '$want', found '$token'"
    }
}

proc ::escan::scandef::Tokenise {text} {
    set tokens {}
    foreach line [split $text \n] {
        foreach token [regexp -all -inline {\S+} $line] {
            if {[string index $token 0] eq "#"} {
                break
            }
            lappend tokens $token
        }
    }
    return $tokens
}

proc ::escan::scandef::read {path} {
    variable file $path
    variable tokens
    variable position 0

    if {![file readable $path]} {
        error "escan: SCANDEF $path cannot be read" {} {ESCAN INPUT file}
    }
    set channel [open $path r]
    set tokens [Tokenise [::read $channel]]
    close $channel

    # Read the header statements
    set design ""
    set pieces {}
    set seen_chains 0
    while {1} {
        set token [Next]
        switch -- $token {
            VERSION - DIVIDERCHAR - BUSBITCHARS {
                Next
                Expect ";"
            }
            DESIGN {
                set design [Next]
                Expect ";"
            }
            SCANCHAINS {
                if {$seen_chains} {
                    Reject "holds two SCANCHAINS sections"
                }
                set seen_chains 1
                set count [Next]
                if {![string is entier -strict $count] || $count < 0} {
                    Reject "SCANCHAINS count '$count' is not a number"
                }
                Expect ";"
                while {[Peek] eq "-"} {
                    Next
                    lappend pieces [Piece]
                }
                Expect END
                Expect SCANCHAINS
                if {[llength $pieces] != $count} {
                    Reject "SCANCHAINS declares $count chains but holds\
                        [llength $pieces]"
                }
            }
            END {
                Expect DESIGN
                break
            }
            default {
                Reject "unexpected '$token'"
            }
        }
    }
    if {$design eq ""} {
        Reject "has no DESIGN statement"
    }
    if {!$seen_chains} {
        Reject "has no SCANCHAINS section"
    }

    return [dict create design $design pieces $pieces \
        chains [Join $pieces]]
}

proc ::escan::scandef::Piece {} {
    set piece [dict create name [Next] partition "" maxbits "" start "" \
        stop "" kind floating cells {} pins {}]
    set kinds {}
    while {1} {
        set token [Next]
        if {$token eq ";"} {
            break
        }
        if {$token ne "+"} {
            Reject "chain [dict get $piece name]: expected '+' or ';',\
                found '$token'"
        }
        set keyword [Next]
        switch -- $keyword {
            PARTITION {
                dict set piece partition [Next]
                if {[Peek] eq "MAXBITS"} {
                    Next
                    set bits [Next]
                    if {![string is entier -strict $bits]} {
                        Reject "chain [dict get $piece name]: MAXBITS\
                            '$bits' is not a number"
                    }
                    dict set piece maxbits $bits
                }
            }
            COMMONSCANPINS {
                while {[Peek] eq "("} {
                    Next
                    Next
                    Next
                    Expect ")"
                }
            }
            START - STOP {
                set element [list [Next]]
                if {[Peek] ni {+ ;}} {
                    lappend element [Next]
                }
                if {[lindex $element 0] eq "PIN" && [llength $element] != 2} {
                    Reject "chain [dict get $piece name]: $keyword PIN\
                        needs a port name"
                }
                dict set piece [string tolower $keyword] $element
            }
            FLOATING - ORDERED {
                lappend kinds $keyword
                while {[Peek] ni {+ ;}} {
                    set name [Next]
                    set pins [dict create IN "" OUT ""]
                    while {[Peek] eq "("} {
                        Next
                        set which [Next]
                        set value [Next]
                        Expect ")"
                        if {$which in {IN OUT}} {
                            dict set pins $which $value
                        } elseif {$which ne "BITS"} {
                            Reject "chain [dict get $piece name]: unknown\
                                '( $which'"
                        }
                    }
                    dict lappend piece cells $name
                    dict lappend piece pins [list [dict get $pins IN] \
                        [dict get $pins OUT]]
                }
            }
            default {
                Reject "chain [dict get $piece name]: unknown '+ $keyword'"
            }
        }
    }
    if {[dict get $piece start] eq "" || [dict get $piece stop] eq ""} {
        Reject "chain [dict get $piece name] lacks START or STOP"
    }
    if {"ORDERED" in $kinds} {
        dict set piece kind ordered
    }
    return $piece
}

# Join pieces into physical chains by their boundary elements
proc ::escan::scandef::Join {pieces} {
    set heads {}
    array set by_start {}
    set index 0
    foreach piece $pieces {
        set start [dict get $piece start]
        if {[lindex $start 0] eq "PIN"} {
            lappend heads $index
        } else {
            lappend by_start([lindex $start 0]) $index
        }
        incr index
    }

    set used {}
    set chains {}
    foreach head $heads {
        set piece [lindex $pieces $head]
        set elements {}
        set names {}
        set current $head
        while {1} {
            if {$current in $used} {
                Reject "chain [dict get $piece name] loops back on itself"
            }
            lappend used $current
            set piece [lindex $pieces $current]
            lappend names [dict get $piece name]
            foreach name [dict get $piece cells] {
                lappend elements [list cell $name]
            }
            set stop [dict get $piece stop]
            if {[lindex $stop 0] eq "PIN"} {
                break
            }

            # A latch boundary names the latch on both sides, a plain one
            # names the neighbouring cells
            set boundary [lindex $stop 0]
            set last [lindex [dict get $piece cells] end]
            set found {}
            set candidates {}
            if {[info exists by_start($boundary)]} {
                set candidates $by_start($boundary)
            }
            foreach candidate $candidates {
                if {[lindex [dict get [lindex $pieces $candidate] cells] 0]
                        ne $boundary} {
                    lappend found $candidate latch
                }
            }
            if {$last ne "" && [info exists by_start($last)]} {
                foreach candidate $by_start($last) {
                    if {[lindex [dict get [lindex $pieces $candidate] cells] 0]
                            eq $boundary} {
                        lappend found $candidate cell
                    }
                }
            }
            if {[llength $found] != 2} {
                Reject "chain [dict get $piece name] stops at '[join $stop]', which\
                    [expr {[llength $found] ? "starts several" : "starts no"}]\
                    other chain"
            }
            lassign $found current how
            if {$how eq "latch"} {
                lappend elements [list latch $boundary]
            }
        }

        set first [lindex $pieces $head]
        set name [dict get $first name]
        regexp {^(.*)_\d+$} $name -> name
        lappend chains [dict create name $name \
            scan_in [lindex [dict get $first start] 1] \
            scan_out [lindex [dict get $piece stop] 1] \
            pieces $names elements $elements]
    }

    if {[llength $used] != [llength $pieces]} {
        set orphans {}
        set index 0
        foreach piece $pieces {
            if {$index ni $used} {
                lappend orphans [dict get $piece name]
            }
            incr index
        }
        Reject "chains [join $orphans {, }] join no chain that starts at a port"
    }
    return $chains
}
