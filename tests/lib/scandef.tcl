# SCANDEF reader

namespace eval ::scandef {}

proc ::scandef::tokens {text} {
    set lines {}
    foreach line [split $text \n] {
        if {[string index [string trimleft $line] 0] ne "#"} {
            lappend lines $line
        }
    }
    return [regexp -all -inline {"[^"]*"|\S+} [join $lines \n]]
}

proc ::scandef::expect_token {tokens index expected} {
    set token [lindex $tokens $index]
    if {$token ne $expected} {
        error "scandef: expected '$expected' at token $index, found '$token'"
    }
}

# Parse the file text into statements and pieces
proc ::scandef::parse {text} {
    set tokens [tokens $text]
    set count [llength $tokens]
    set index 0
    set result [dict create statements {} pieces {} design "" declared -1]
    while {$index < $count} {
        set keyword [lindex $tokens $index]
        switch -- $keyword {
            VERSION - DIVIDERCHAR - BUSBITCHARS - DESIGN {
                dict lappend result statements $keyword
                set value [lindex $tokens [expr {$index + 1}]]
                expect_token $tokens [expr {$index + 2}] ";"
                if {$keyword eq "DESIGN"} {
                    dict set result design $value
                }
                incr index 3
            }
            SCANCHAINS {
                dict lappend result statements SCANCHAINS
                dict set result declared [lindex $tokens [expr {$index + 1}]]
                expect_token $tokens [expr {$index + 2}] ";"
                incr index 3
                while {[lindex $tokens $index] eq "-"} {
                    lassign [parse_piece $tokens [expr {$index + 1}]] piece index
                    dict lappend result pieces $piece
                }
                expect_token $tokens $index END
                expect_token $tokens [expr {$index + 1}] SCANCHAINS
                incr index 2
            }
            END {
                expect_token $tokens [expr {$index + 1}] DESIGN
                dict lappend result statements "END DESIGN"
                incr index 2
                if {$index != $count} {
                    error "scandef: text after END DESIGN"
                }
            }
            default {
                error "scandef: unexpected '$keyword' at token $index"
            }
        }
    }
    if {[dict get $result declared] != [llength [dict get $result pieces]]} {
        error "scandef: SCANCHAINS declares [dict get $result declared] chains but holds\
            [llength [dict get $result pieces]]"
    }
    return $result
}

proc ::scandef::parse_piece {tokens index} {
    set piece [dict create name [lindex $tokens $index] partition "" maxbits "" \
                   start {} stop {} type "" cells {}]
    incr index
    while {[lindex $tokens $index] ne ";"} {
        if {$index >= [llength $tokens]} {
            error "scandef: chain [dict get $piece name] is not closed by ';'"
        }
        expect_token $tokens $index +
        set keyword [lindex $tokens [expr {$index + 1}]]
        incr index 2
        switch -- $keyword {
            PARTITION {
                dict set piece partition [lindex $tokens $index]
                incr index
                if {[lindex $tokens $index] eq "MAXBITS"} {
                    dict set piece maxbits [lindex $tokens [expr {$index + 1}]]
                    incr index 2
                }
            }
            START - STOP {
                set where [lindex $tokens $index]
                set pin [lindex $tokens [expr {$index + 1}]]
                if {$pin in {+ ;}} {
                    error "scandef: $keyword of [dict get $piece name] has no pin"
                }
                dict set piece [string tolower $keyword] [list $where $pin]
                incr index 2
            }
            FLOATING - ORDERED {
                if {[dict get $piece type] ne ""} {
                    error "scandef: chain [dict get $piece name] has two element lists"
                }
                dict set piece type $keyword
                while {[lindex $tokens $index] ni {+ ; ""}} {
                    set cell [list [lindex $tokens $index] "" ""]
                    incr index
                    while {[lindex $tokens $index] eq "("} {
                        set kind [lindex $tokens [expr {$index + 1}]]
                        set value [lindex $tokens [expr {$index + 2}]]
                        expect_token $tokens [expr {$index + 3}] ")"
                        switch -- $kind {
                            IN { lset cell 1 $value }
                            OUT { lset cell 2 $value }
                            BITS {}
                            default { error "scandef: unknown element option $kind" }
                        }
                        incr index 4
                    }
                    dict lappend piece cells $cell
                }
            }
            default {
                error "scandef: unknown chain option $keyword"
            }
        }
    }
    return [list $piece [expr {$index + 1}]]
}

# Join pieces into physical chains and list every broken rule
proc ::scandef::join_pieces {parsed} {
    set problems {}
    set by_chain {}
    foreach piece [dict get $parsed pieces] {
        set name [dict get $piece name]
        if {![regexp {^chain([0-9]+)_([0-9]+)$} $name -> chain number]} {
            lappend problems "piece $name is not named chainC_K"
            continue
        }
        dict set by_chain $chain $number $piece
    }
    set chains {}
    foreach chain [lsort -integer [dict keys $by_chain]] {
        set pieces [dict get $by_chain $chain]
        set numbers [lsort -integer [dict keys $pieces]]
        set expected {}
        for {set k 0} {$k < [llength $numbers]} {incr k} {
            lappend expected $k
        }
        if {$numbers ne $expected} {
            lappend problems "chain $chain has pieces $numbers, not 0 to [expr {[llength $numbers] - 1}]"
        }
        set elements {}
        set in ""
        set out ""
        set previous ""
        foreach k $numbers {
            set piece [dict get $pieces $k]
            set name [dict get $piece name]
            set cells [dict get $piece cells]
            if {[llength $cells] == 0} {
                # Take a chain without cells as one piece from port to port
                if {[llength $numbers] == 1 && [lindex [dict get $piece start] 0] eq "PIN"
                    && [lindex [dict get $piece stop] 0] eq "PIN" && [dict get $piece partition] eq ""} {
                    set in [lindex [dict get $piece start] 1]
                    set previous $piece
                } else {
                    lappend problems "piece $name holds no cell"
                }
                continue
            }
            foreach cell $cells {
                lassign $cell inst in_pin out_pin
                if {$in_pin eq "" || $out_pin eq ""} {
                    lappend problems "piece $name lists $inst without IN and OUT pins"
                }
            }
            lassign [dict get $piece start] start_where start_pin
            lassign [dict get $piece stop] stop_where stop_pin
            if {$previous eq ""} {
                if {$start_where ne "PIN"} {
                    lappend problems "first piece $name starts at $start_where, not at a port"
                }
                set in $start_pin
            } else {
                lassign [dict get $previous stop] last_where last_pin
                set last_cell [lindex [dict get $previous cells] end]
                set first_cell [lindex $cells 0]
                if {$last_where eq $start_where && $last_where ne "PIN"
                    && [lindex $first_cell 0] ne $start_where} {
                    lappend elements [list latch $start_where]
                    if {$last_pin eq $start_pin} {
                        lappend problems "pieces before and after latch $start_where name the same pin"
                    }
                } elseif {$last_where eq [lindex $first_cell 0] && $last_pin eq [lindex $first_cell 1]
                          && $start_where eq [lindex $last_cell 0] && $start_pin eq [lindex $last_cell 2]} {
                } else {
                    lappend problems "piece $name does not join the piece before it\
                        (STOP [dict get $previous stop], START [dict get $piece start])"
                }
            }
            foreach cell $cells {
                lappend elements [list cell [lindex $cell 0]]
            }
            set previous $piece
        }
        if {$previous ne ""} {
            lassign [dict get $previous stop] stop_where stop_pin
            if {$stop_where ne "PIN"} {
                lappend problems "last piece of chain $chain stops at $stop_where, not at a port"
            }
            set out $stop_pin
        }
        lappend chains [dict create chain $chain in $in out $out elements $elements \
                            pieces [lmap k $numbers {dict get $pieces $k}]]
    }
    return [list $chains $problems]
}

proc ::scandef::read {path} {
    set channel [open $path r]
    set text [::read $channel]
    close $channel
    return [parse $text]
}
