# Reorder by escan on the built tree

lappend ::auto_path [file join [file dirname $::env(ESCAN_FLOW_DIR)] tool]
package require escan

escan reorder -spec $::env(SCAN_SPEC) \
  -slow_liberty $::env(SLOW_LIB_FILES) -fast_liberty $::env(FAST_LIB_FILES) \
  -scandef $::env(REPORTS_DIR)/escan_stitch/stitch.scandef \
  -func_sdc $::env(ESCAN_FUNC_SDC) -shift_sdc $::env(ESCAN_SHIFT_SDC) \
  -out $::env(REPORTS_DIR)/escan_reorder
