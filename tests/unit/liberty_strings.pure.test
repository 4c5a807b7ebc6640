# Quoted strings in Liberty

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
lappend auto_path [file join $::test::root tool]
package require escan

set expected {
    fanout 8
    cells {strings_buf strings_icg strings_sdff}
    scan {in SCD enable SCE out Q}
    clock {pin CLK inverted 0}
    q {output IQ 0.3}
    gate {clock CLK enable GATE test SCE out GCLK}
    buffer {kind buffer in A out X}
}

# Copy the case library with one marker comment replaced by an attribute
proc with_string {marker attribute} {
    set text [::test::read_file [file join $::test::cases strings.lib]]
    set comment "/* $marker */"
    if {[string first $comment $text] < 0} {
        error "strings.lib has no marker '$comment'"
    }
    return [::test::write_file strings.lib [string map [list $comment $attribute] $text]]
}

# Read a library into both corners and list the facts that the tool uses
proc facts {path} {
    if {[catch {::escan::liberty::load [list $path] [list $path]} message]} {
        return [list error "the reader failed: $message"]
    }
    list \
        fanout [::escan::liberty::max_fanout] \
        cells [::escan::liberty::cells slow] \
        scan [::escan::liberty::scan_pins strings_sdff] \
        clock [::escan::liberty::clock_pin strings_sdff] \
        q [list [::escan::liberty::pin_direction strings_sdff Q] \
               [::escan::liberty::pin_attribute slow strings_sdff Q function] \
               [::escan::liberty::max_capacitance strings_sdff Q]] \
        gate [::escan::liberty::gate_pins strings_icg] \
        buffer [::escan::liberty::buffer_pins strings_buf]
}

# Name each fact that differs from the expected one
proc differences {facts} {
    global expected
    if {[dict exists $facts error]} {
        return [list [dict get $facts error]]
    }
    set problems {}
    foreach {name value} $expected {
        if {[dict get $facts $name] ne $value} {
            lappend problems "$name is '[dict get $facts $name]', not '$value'"
        }
    }
    return $problems
}

test liberty_strings_plain_library {the case library without extra strings gives every expected fact} -body {
    differences [facts [file join $::test::cases strings.lib]]
} -result {}

test liberty_strings_semicolon_in_library_comment {a semicolon in a library comment string leaves the fanout limit and every cell intact} -body {
    differences [facts [with_string "library string" {comment : "slow corner; 1.08 V; 125 C";}]]
} -result {}

test liberty_strings_semicolon_in_cell_comment {a semicolon in a cell comment string leaves the cell's scan, clock and pin facts intact} -body {
    differences [facts [with_string "cell string" {comment : "scan flop; reset is active low";}]]
} -result {}

test liberty_strings_semicolon_in_pin_string {a semicolon in a string attribute of a pin leaves that pin's direction, function and limit intact} -body {
    differences [facts [with_string "pin string" {comment : "functional output; also the scan output";}]]
} -result {}

test liberty_strings_semicolon_in_test_cell_pin {a semicolon in a string of a test_cell pin leaves the scan pins intact} -body {
    differences [facts [with_string "test pin string" {comment : "scan data; taken while SCE is high";}]]
} -result {}

test liberty_strings_semicolon_in_gate_comment {a semicolon in a clock-gating cell's comment leaves its gate pins intact} -body {
    differences [facts [with_string "gate string" {comment : "latch; then AND";}]]
} -result {}

test liberty_strings_semicolon_with_statement_after {a string with a semicolon followed by another statement on the same line leaves both read} -body {
    differences [facts [with_string "pin string" {comment : "output; see test_cell"; direction : output;}]]
} -result {}

test liberty_strings_braces_in_cell_comment {braces in a cell comment string do not open or close a group} -body {
    differences [facts [with_string "cell string" {comment : "status bits {3:0}";}]]
} -result {}

# Line breaks inside comments, strings and continued lines still count, so
# an error names the line that holds it
test liberty_strings_error_line_after_comments {an error after multi-line comments, a multi-line string and a continued line names its own line} -body {
    set text [::test::read_file [file join $::test::cases strings.lib]]
    set text [string map [list \
        "/* library string */" "comment : \"slow\" \\\n  \"corner\";" \
        "/* cell string */" "/* three\n   line\n   comment */ comment : \"one\ntwo\";" \
        "/* pin string */" ": orphan value ;"] $text]
    set line [expr {[regexp -all \n [string range $text 0 [string first ": orphan" $text]]] + 1}]
    set path [::test::write_file strings.lib $text]
    if {![catch {::escan::liberty::load [list $path] [list $path]} message]} {
        return "the reader accepted the orphan value"
    }
    puts "the reader says: $message"
    if {![regexp {line (\d+): cannot parse} $message -> reported]} {
        return "no line number in: $message"
    }
    expr {$reported == $line ? "" : "line $reported named, the error is on line $line"}
} -result {}

::test::finish
