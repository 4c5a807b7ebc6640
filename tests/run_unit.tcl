#!/usr/bin/env tclsh
# Unit test runner

set tests_dir [file dirname [file normalize [info script]]]
set root [file dirname $tests_dir]
set unit_dir [file join $tests_dir unit]
set log_dir [file join $root build tests logs]

# Read the options
set jobs 8
if {![catch {exec nproc} cores]} {
    set jobs [expr {min($jobs, $cores)}]
}
set timeout 300
set match *
set only_files {}
for {set index 0} {$index < $argc} {incr index} {
    set arg [lindex $argv $index]
    switch -- $arg {
        -j { set jobs [lindex $argv [incr index]] }
        -timeout { set timeout [lindex $argv [incr index]] }
        -match { set match [lindex $argv [incr index]] }
        default {
            if {[string match -* $arg]} {
                puts stderr "usage: run_unit.tcl ?-j JOBS? ?-timeout SECONDS? ?-match PATTERN? ?FILE ...?"
                exit 2
            }
            lappend only_files [file tail $arg]
        }
    }
}

file delete -force $log_dir
file mkdir $log_dir

# Read the known misses
set known [dict create]
set known_pattern [dict create]
set known_file [file join $unit_dir known_misses.txt]
if {[file exists $known_file]} {
    set channel [open $known_file r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        # Take the pattern as a braced word, which may hold braces of its own
        set name ""
        set pattern ""
        set reason ""
        if {[regexp {^(\S+)\s+(\{.*)$} $line -> name rest]} {
            set depth 0
            for {set index 0} {$index < [string length $rest]} {incr index} {
                switch -- [string index $rest $index] {
                    "\{" { incr depth }
                    "\}" { incr depth -1 }
                }
                if {$depth == 0} {
                    break
                }
            }
            set pattern [string range $rest 1 [expr {$index - 1}]]
            set reason [string trim [string range $rest [expr {$index + 1}] end]]
        }
        if {$name eq "" || $reason eq ""} {
            puts stderr "known_misses.txt: '$line' is not 'NAME {FAILURE PATTERN} REASON'"
            exit 2
        }
        dict set known $name $reason
        dict set known_pattern $name $pattern
    }
    close $channel
}

# Find the tests of every file
set jobs_todo {}
set all_tests {}
set test_file [dict create]
foreach path [lsort [glob -nocomplain -directory $unit_dir *.test]] {
    set file [file tail $path]
    if {[llength $only_files] && $file ni $only_files} {
        continue
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set names {}
    foreach {all name} [regexp -all -inline -line {^test\s+(\S+)} $text] {
        if {![string match $match $name]} {
            continue
        }
        if {[dict exists $test_file $name]} {
            puts stderr "test $name is defined in both [dict get $test_file $name] and $file"
            exit 2
        }
        dict set test_file $name $file
        lappend names $name
        lappend all_tests $name
    }
    if {[llength $names] == 0} {
        continue
    }
    if {[string match *.pure.test $file]} {
        lappend jobs_todo [list $file tclsh $names]
    } else {
        foreach name $names {
            lappend jobs_todo [list $file openroad [list $name]]
        }
    }
}
if {[llength $all_tests] == 0} {
    puts "no test found"
    puts "0 passed, 1 failed"
    exit 1
}

# Check the tools
set missing {}
foreach tool {tclsh openroad timeout} {
    if {[auto_execok $tool] eq ""} {
        lappend missing $tool
    }
}

puts "running [llength $all_tests] tests in [llength $jobs_todo] processes, $jobs at a time"

set results [dict create]
set details [dict create]
set running 0
set started [clock milliseconds]

# Start one process
proc start_job {job} {
    global running log_dir unit_dir timeout missing
    lassign $job file interpreter names
    set log [file join $log_dir [lindex $names 0].log]
    if {[llength $names] > 1} {
        set log [file join $log_dir [file rootname [file rootname $file]].log]
    }
    set path [file join $unit_dir $file]
    if {$interpreter in $missing || "timeout" in $missing} {
        finish_job $job "" "$interpreter or timeout is not on the PATH" $log 0
        return
    }
    if {$interpreter eq "tclsh"} {
        set command [list timeout -k 10 $timeout tclsh $path]
        set match ""
    } else {
        set command [list timeout -k 10 $timeout openroad -no_init -exit $path]
        set match [lindex $names 0]
    }
    set ::env(ESCAN_TEST_MATCH) $match
    set channel [open |[concat $command [list < /dev/null 2>@1]] r]
    fconfigure $channel -blocking 0
    set ::output($channel) ""
    set ::begun($channel) [clock milliseconds]
    fileevent $channel readable [list read_job $channel $job $log]
    incr running
}

proc read_job {channel job log} {
    append ::output($channel) [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            set status "error: $message"
        }
    }
    set seconds [expr {([clock milliseconds] - $::begun($channel)) / 1000.0}]
    set text $::output($channel)
    unset ::output($channel)
    incr ::running -1
    finish_job $job $text "" $log $seconds $status
}

# Decide each test's outcome from the output
proc finish_job {job text problem log seconds {status 0}} {
    global results details known
    lassign $job file interpreter names
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    set lines [split $text \n]
    foreach name $names {
        set outcome ""
        set detail ""
        if {$problem ne ""} {
            set outcome fail
            set detail $problem
        } elseif {[lsearch -regexp $lines "^\\+\\+\\+\\+ [regsub -all {\W} $name {\\&}] PASSED"] >= 0} {
            set outcome pass
        } elseif {[set at [lsearch -regexp $lines "^==== [regsub -all {\W} $name {\\&}] .*FAILED"]] >= 0} {
            set outcome fail
            set end [lsearch -start [expr {$at + 1}] -regexp $lines "^==== [regsub -all {\W} $name {\\&}] FAILED"]
            if {$end < 0} {
                set end [expr {$at + 20}]
            }
            set detail [join [lrange $lines [expr {$at + 1}] [expr {min($end - 1, $at + 25)}]] \n]
        } elseif {[set at [lsearch -regexp $lines "^\\+\\+\\+\\+ [regsub -all {\W} $name {\\&}] SKIPPED"]] >= 0} {
            set outcome fail
            set detail "skipped: [lindex $lines $at]"
        } elseif {$status eq "124" || $status eq "137"} {
            set outcome fail
            set detail "timed out after $::timeout s"
        } else {
            set outcome fail
            set detail "no result (exit status $status); the last lines were:\n[join [lrange $lines end-8 end] \n]"
        }
        if {$outcome eq "fail" && [dict exists $known $name]} {
            if {[string match [dict get $::known_pattern $name] $detail]} {
                set outcome miss
            } else {
                set detail "listed as a known miss, but fails otherwise than listed:\n$detail"
            }
        }
        dict set results $name $outcome
        dict set details $name [list $detail $log]
        switch -- $outcome {
            pass { set tag PASS }
            fail { set tag FAIL }
            miss { set tag MISS }
        }
        set note ""
        if {$outcome eq "pass" && [dict exists $known $name]} {
            set note " (listed as a known miss, and now passes)"
        }
        puts [format "%-4s %-58s %6.1f s%s" $tag $name $seconds $note]
        flush stdout
    }
}

# Run the processes, a few at a time
foreach job $jobs_todo {
    while {$running >= $jobs} {
        vwait running
    }
    start_job $job
}
while {$running > 0} {
    vwait running
}

# Stale known misses fail, so that a renamed test is not hidden
set stale {}
foreach name [dict keys $known] {
    if {![dict exists $test_file $name] && $match eq "*" && [llength $only_files] == 0} {
        lappend stale $name
    }
}

# Summary
set passed 0
set failed 0
set misses {}
foreach name $all_tests {
    switch -- [dict get $results $name] {
        pass { incr passed }
        fail { incr failed }
        miss { lappend misses $name }
    }
}
foreach name $all_tests {
    if {[dict get $results $name] ne "fail"} {
        continue
    }
    lassign [dict get $details $name] detail log
    puts "\nFAILED $name ([dict get $test_file $name], log $log)"
    puts [string trimright $detail]
}
foreach name $stale {
    puts "\nFAILED known_misses.txt lists $name, which no test file defines"
    incr failed
}
if {[llength $misses]} {
    puts "\nknown misses, not counted:"
    foreach name $misses {
        puts "  $name: [dict get $known $name]"
    }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts "\n[llength $misses] known misses, [format %.0f $seconds] s"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
