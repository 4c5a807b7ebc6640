# Repair after global routing's timing repair
#
# The stock flow repairs slew and capacitance at global route and then
# setup and hold, and nothing repairs the nets that timing repair changed
# after that. In the router's second round of the clock study every run
# failed sign-off's electrical check at SRAM pins (runs/router/rebuild.rst,
# section SRAM pins): hold cells put in at global route beside the
# launching register drove SRAM data inputs 700 um away (0.72 ns against
# the limit of 0.595 ns at the slow corner), and SRAM outputs that the
# estimate held at 51 fF, the flow's margin of 20% under 64 fF, extracted
# at up to 75 fF at the slow corner. The extraction of those long nets read
# 1.47 times the global-route estimate, so this repair works to a margin of
# 35%: 64 fF / 1.47 is 43.5 fF, 32% under the limit.
#
# Slew and capacitance first, then hold once more for what the new buffers
# sped up, then slew and capacitance again for the hold cells, each
# followed by legalisation and an incremental global route as in the stock
# step.
#
# Setup comes last, to a margin over the estimate. In the first release run
# these repairs took the flow's worst setup slack from +0.05 ns to -0.06 ns,
# and sign-off's extracted slack on the worst paths (port inputs through
# chains of placement buffers into the output data registers) read up to
# 0.43 ns below the flow's estimate (runs/router/rebuild.rst, section Setup
# after global route). The margin is set from that gap.

#
# The closing setup repair does not remove buffers: on the SRAM case of
# tests/unit/post_global_route_sram.test, run once at a 5 ns clock, it
# removed the buffers that design repair had just put on SRAM outputs, and
# nothing repairs capacitance after it. That run is not kept as a test.
#
# Slew and capacitance once more at the end. The setup repair and its
# reroute leave nets that nothing repairs after them: in the 7.5 ns ni_clk
# release run the hook's own count after the setup repair was 1 slew and 4
# capacitance violations in the baseline, and sign-off's electrical check
# failed on the same nets (an SRAM output at 221 fF against 64 fF, a hold
# cell's output at 376 fF, a placement buffer's input at 3.05 ns). The
# SRAM output's net, 2 pins, read 272 fF in the estimate of the hook's
# final database; repair_design at the hook's margin on that database
# buffered it to 15 fF (runs/router/rebuild.rst, section "The 7.5 ns ni_clk
# release run").
#
# Each incremental reroute allows congestion. In the release 1.0 run the
# gate-cloning variant stopped here with GRT-0232 after the second design
# repair; with the overflow allowed, the detailed router clears it or
# sign-off's routing check shows what is left.

set margin $::env(POST_GRT_DESIGN_MARGIN)

proc post_grt_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

proc post_grt_violations {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "post_global_route: $label: $slew slew, $cap capacitance violations"
}

estimate_parasitics -global_routing
post_grt_violations "before"
repair_design -cap_margin $margin -slew_margin $margin -verbose
post_grt_reroute
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
post_grt_reroute
repair_design -cap_margin $margin -slew_margin $margin -verbose
post_grt_reroute
repair_timing -setup_margin $::env(POST_GRT_SETUP_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
post_grt_reroute
repair_design -cap_margin $margin -slew_margin $margin -verbose
post_grt_reroute
post_grt_violations "after"
report_worst_slack -max
report_worst_slack -min
report_tns
