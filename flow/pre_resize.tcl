# Design repair of the test pins

# Free the test pins for design repair alone. Both sign-off modes hold
# scan_en and test_mode constant, and with them held, design repair left
# the scan-enable net with all of its 8,347 loads on one port buffer. The
# pins switch between the modes, so their nets need the same slew,
# capacitance and fanout repair as any other. Timing repair after the tree
# reads the functional constraints again, with both pins held.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts "pre_resize: test_mode and scan_en free for design repair"

# Repair on parasitics fitted to sign-off's extraction at each corner, to a
# slew limit of its own (flow/repair_parasitics.tcl)
source [file join [file dirname [info script]] repair_parasitics.tcl]
escan_flow_repair_parasitics
