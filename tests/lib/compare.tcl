# Dump and name comparison

# Lines only in one of two dumps
proc ::test::dump_diff {before after} {
    set difference {}
    set old [lsort -unique $before]
    set new [lsort -unique $after]
    foreach line $old {
        if {[lsearch -exact -sorted $new $line] < 0} {
            lappend difference "- $line"
        }
    }
    foreach line $new {
        if {[lsearch -exact -sorted $old $line] < 0} {
            lappend difference "+ $line"
        }
    }
    return $difference
}

# Name matching of the chain specification: only * and ? are wildcards
proc ::test::plain_name {name} {
    return [string map {\\ ""} $name]
}

proc ::test::name_matches {pattern name} {
    set glob [string map {\\ "" \[ \\\[ \] \\\]} $pattern]
    return [string match $glob [plain_name $name]]
}

proc ::test::last_index {name} {
    set index -1
    foreach {all value} [regexp -all -inline {\[([0-9]+)\]} [plain_name $name]] {
        set index $value
    }
    return $index
}

# Names with a bracketed index come first, by index, and the rest follow by name
proc ::test::compare_elements {a b} {
    set index_a [last_index $a]
    set index_b [last_index $b]
    if {($index_a < 0) != ($index_b < 0)} {
        return [expr {$index_a < 0 ? 1 : -1}]
    }
    if {$index_a != $index_b} {
        return [expr {$index_a - $index_b}]
    }
    return [string compare $a $b]
}

proc ::test::match_cells {pattern candidates} {
    set matches {}
    foreach name $candidates {
        if {[name_matches $pattern $name]} {
            lappend matches $name
        }
    }
    return [lsort -command ::test::compare_elements $matches]
}
