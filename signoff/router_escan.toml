# Router block sign-off of a run stitched by the tool

include = ["signoff/router.toml"]

[[allow]]
what = "latch"
names = ["escan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) between clock sections of a scan chain, transparent only while the launching clock is low"
