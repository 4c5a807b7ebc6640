# Link cost by the specification's rule

namespace eval ::cost {}

# Minimum spanning tree under the Manhattan metric, each edge an L drawn
# horizontal first from the point already in the tree
proc ::cost::tree {points} {
    if {[llength $points] == 0} {
        error "a spanning tree needs at least one point"
    }
    if {[llength $points] == 1} {
        lassign [lindex $points 0] x y
        return [list [list $x $y $x $y]]
    }
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set segments {}
    while {[llength $outside]} {
        set best ""
        foreach from $inside {
            lassign $from fx fy
            set index 0
            foreach to $outside {
                lassign $to tx ty
                set length [expr {abs($fx - $tx) + abs($fy - $ty)}]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $from $index]
                }
                incr index
            }
        }
        lassign $best length from index
        set to [lindex $outside $index]
        lassign $from fx fy
        lassign $to tx ty
        lappend segments [list $fx $fy $tx $fy] [list $tx $fy $tx $ty]
        lappend inside $to
        set outside [lreplace $outside $index $index]
    }
    return $segments
}

# Rectilinear distance from a point to the nearest point of a tree
proc ::cost::distance {point segments} {
    lassign $point px py
    set best ""
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set low_x [expr {min($x1, $x2)}]
        set high_x [expr {max($x1, $x2)}]
        set low_y [expr {min($y1, $y2)}]
        set high_y [expr {max($y1, $y2)}]
        set dx [expr {$px < $low_x ? $low_x - $px : ($px > $high_x ? $px - $high_x : 0.0)}]
        set dy [expr {$py < $low_y ? $low_y - $py : ($py > $high_y ? $py - $high_y : 0.0)}]
        set length [expr {double($dx + $dy)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

proc ::cost::manhattan {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
