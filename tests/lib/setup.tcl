# Unit test setup

package require tcltest 2.5

namespace eval ::test {
    variable lib [file dirname [file normalize [info script]]]
    variable root [file dirname [file dirname $lib]]
    variable cases [file join $root tests cases]
    variable build [file join $root build tests]
    variable current manual
    variable work ""
}

# Report each test as it runs, for the runner to read
tcltest::configure -verbose {start pass skip error} -testdir [file join $::test::root tests unit]
if {[info exists ::env(ESCAN_TEST_MATCH)] && $::env(ESCAN_TEST_MATCH) ne ""} {
    tcltest::configure -match $::env(ESCAN_TEST_MATCH)
}

# Give every test its own empty folder under build/tests/work
proc ::test::begin {name} {
    variable current $name
    variable work [file join $::test::build work $name]
    file delete -force $work
    file mkdir $work
}

# Wrap tcltest::test so that each test starts in its own folder
proc test {name description args} {
    set options $args
    if {[llength $options] % 2 != 0} {
        error "test $name: options must come in pairs"
    }
    set setup "::test::begin [list $name]"
    if {[dict exists $options -setup]} {
        append setup \n[dict get $options -setup]
    }
    dict set options -setup $setup
    uplevel 1 [list tcltest::test $name $description {*}$options]
}

proc ::test::finish {} {
    tcltest::cleanupTests
}

# Write a file into the test's folder and return its path
proc ::test::write_file {name text} {
    variable work
    set path [file join $work $name]
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

proc ::test::read_file {path} {
    if {![file exists $path]} {
        error "missing file $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Fail unless the condition holds, with the reason
proc ::test::expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "expectation failed: $message"
    }
}

foreach file {netgen.tcl compare.tcl cost.tcl scandef.tcl changes.tcl} {
    source [file join $::test::lib $file]
}

# Add the database helpers inside OpenROAD
if {[llength [info commands ::ord::get_db]]} {
    source [file join $::test::lib session.tcl]
    source [file join $::test::lib dbcheck.tcl]
}

proc ::test::range {count} {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
        lappend values $index
    }
    return $values
}
