# Stitch by escan

lappend ::auto_path [file join [file dirname $::env(ESCAN_FLOW_DIR)] tool]
package require escan

escan stitch -spec $::env(SCAN_SPEC) \
  -slow_liberty $::env(SLOW_LIB_FILES) -fast_liberty $::env(FAST_LIB_FILES) \
  -out $::env(REPORTS_DIR)/escan_stitch
