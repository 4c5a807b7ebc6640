# Functional clock check

# Stop unless the session's clocks are exactly the functional ones. Repair
# after the tree must time the functional mode, and reading the shift
# constraints into the session leaves only the test clock.
proc scan_check_functional_clocks {expected} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  if {[lsort $names] ne [lsort $expected]} {
    utl::error FLW 930 "session clocks are {[lsort $names]}, not the functional clocks {[lsort $expected]}"
  }
  puts "functional_clocks: [lsort $names]"
}
