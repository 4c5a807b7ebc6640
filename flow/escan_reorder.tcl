# Reorder by escan on the built tree

lappend ::auto_path [file join [file dirname $::env(ESCAN_FLOW_DIR)] tool]
package require escan

# Hold margins from the record of the scan hold change on the router: 0.15 ns
# and 0.005 ns for each clock stage that launch and capture do not share
set hold_margin [expr {[info exists ::env(ESCAN_HOLD_MARGIN)] ? $::env(ESCAN_HOLD_MARGIN) : 0.15}]
set hold_margin_stage [expr {[info exists ::env(ESCAN_HOLD_MARGIN_STAGE)] ? $::env(ESCAN_HOLD_MARGIN_STAGE) : 0.005}]
set inner_order [expr {[info exists ::env(ESCAN_INNER_ORDER)] ? $::env(ESCAN_INNER_ORDER) : "on"}]

escan reorder -spec $::env(SCAN_SPEC) \
  -slow_liberty $::env(SLOW_LIB_FILES) -fast_liberty $::env(FAST_LIB_FILES) \
  -scandef $::env(REPORTS_DIR)/escan_stitch/stitch.scandef \
  -func_sdc $::env(ESCAN_FUNC_SDC) -shift_sdc $::env(ESCAN_SHIFT_SDC) \
  -hold_margin $hold_margin -hold_margin_stage $hold_margin_stage -inner_order $inner_order \
  -out $::env(REPORTS_DIR)/escan_reorder
