# Router block: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]
period_ns = 20

[[timing.clock]]
name = "clk"
period_ns = 10.0

[[timing.clock]]
name = "ni_clk"
period_ns = 8.5

[[timing.port]]
name = "*"
input_pct = [2.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["blocks/router/constraints/router.sdc"]
vars = { ROUTER_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["blocks/router/constraints/router_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["escan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) between clock sections of a scan chain, transparent only while the launching clock is low"
