# Frozen start marking

# Mark the synchronisers dont-touch in the frozen start, so that a stitcher
# reading it sees them as fixed. The stitch step clears the mark again.
source $::env(ESCAN_FLOW_DIR)/dont_touch.tcl
scan_mark_dont_touch 1
