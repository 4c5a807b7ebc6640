# Hierarchical netlists

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

test hierarchy_flat_case_stitches {the hierarchy case linked flat stitches and passes every check} -body {
    ::test::stitch_case hierarchy_flat hierarchy
    ::test::stitch_problems [::test::spec hierarchy] $::test::before
} -result {}

# Stitch edits flat nets only, and a design that keeps its modules would be
# left with connections that no module net holds, so it must be refused.
test hierarchy_stitch_refused {stitch on a design linked with its module instances and module nets is an input error, and nothing changes} -body {
    ::test::case_open hierarchy
    set modules [llength [[::test::block] getModInsts]]
    puts "the case holds $modules module instances"
    if {$modules == 0} {
        error "the case was linked without its hierarchy"
    }
    set before [::test::hier_dump]
    set problems [::test::input_error * stitch {*}[::test::stitch_options [::test::spec hierarchy]]]
    set difference [::test::dump_diff $before [::test::hier_dump]]
    if {[llength $difference]} {
        lappend problems "module hierarchy changed in [llength $difference] lines: [lrange $difference 0 4]"
    }
    set problems
} -result {}

test hierarchy_replay_refused {replaying a change list on a design linked with its module nets is an input error, and nothing changes} -body {
    set changes [::test::child flat "" {
        ::test::stitch_case hierarchy_flat hierarchy
        ::test::out_file stitch.changes.tcl
    }]
    ::test::case_open hierarchy
    set before [::test::hier_dump]
    set problems [::test::input_error state replay $changes]
    set difference [::test::dump_diff $before [::test::hier_dump]]
    if {[llength $difference]} {
        lappend problems "module hierarchy changed in [llength $difference] lines: [lrange $difference 0 4]"
    }
    set problems
} -result {}

::test::finish
