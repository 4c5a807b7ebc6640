# Child OpenROAD session

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the saved database, run the given script and keep its result
set request $::env(ESCAN_CHILD_REQUEST)
set ::test::current [dict get $request name]
set ::test::work [dict get $request work]
if {[dict get $request odb] ne ""} {
    read_db [dict get $request odb]
}
set code [catch {namespace eval :: [dict get $request script]} result]
set channel [open [dict get $request out] w]
puts $channel [list $code $result]
close $channel
