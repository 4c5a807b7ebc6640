# Timing repair after the clock tree

# Read the functional constraints again, so that port budgets follow the
# tree's real arrival. ORFS unsets SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(ESCAN_FUNC_SDC)

# Legalise in each cell's own channel from here on (flow/legalise.tcl)
source $::env(ESCAN_FLOW_DIR)/legalise.tcl
escan_flow_wrap_legaliser
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each register clock pin left on a long tree wire a buffer of its own,
# before the reorder and repair read the clock arrivals
source $::env(ESCAN_FLOW_DIR)/clock_sinks.tcl
repair_clock_sinks 0.10 8 150 sg13g2_buf_4

# Reorder the chains on the built tree, in the tool's run only. The
# synchronisers are dont-touch for the reorder and free for the repair.
source $::env(ESCAN_FLOW_DIR)/dont_touch.tcl
scan_mark_dont_touch 1
if {[info exists ::env(ESCAN_REORDER)] && $::env(ESCAN_REORDER)} {
  source $::env(ESCAN_FLOW_DIR)/escan_reorder.tcl

  # Read them once more, so that the scan-data exceptions name the lockup
  # latches that the reorder added
  source $::env(ESCAN_FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
scan_mark_dont_touch 0

# Check that repair times the functional mode
source $::env(ESCAN_FLOW_DIR)/functional_clocks.tcl
scan_check_functional_clocks $::env(ESCAN_FUNC_CLOCKS)

# Repair on parasitics fitted to sign-off's extraction at each corner, to a
# slew limit of its own (flow/repair_parasitics.tcl). Set after the
# reorder, whose hold margin was measured against the nominal estimate.
source $::env(ESCAN_FLOW_DIR)/repair_parasitics.tcl
escan_flow_repair_parasitics
estimate_parasitics -placement

# Repair hold into the SRAMs with 0.25 ns of margin. With the flow's
# 0.05 ns the routed router's SRAM inputs missed hold at sign-off by up to
# 0.13 ns, about 0.19 ns below the estimate at global route, because the
# extracted registers' clocks arrive earlier relative to the SRAMs'. Sign-off
# reads the design's own constraints, without this margin. The reduced
# block has no SRAMs.
set sram_clock_pins [get_pins -quiet */A_CLK]
puts "post_cts: hold margin 0.25 ns at [llength $sram_clock_pins] SRAM clock pins"
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold 0.25 $sram_clock_pins
}

# Repair setup and hold, then legalise in the channel window, and within
# 500 um where that leaves cells unplaced. Hold buffers crowd the flop
# arrays, and the default window (240 um by 378 um) left cells there
# unplaced (DPL-0036).
repair_timing_helper
escan_flow_legalise {500 500}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
