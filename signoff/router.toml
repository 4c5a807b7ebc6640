# Router block sign-off

include = "signoff/router.limits.toml"
name = "router-$variant"
design = "designs/router.json"
patience = 3

[vars]
variant = "stock"
work = "build/router"

[files]
synth = "$work/results/ihp-sg13g2/router/$variant/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/router/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/router/$variant/6_final.gds"

[[timing.macro_pin]]
name = ["*u_sram/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 64 fF; the SDC sets 64 fF on these pins"

# The workload runs each clock at its signed-off period
[power]
workload = "+test=workload +seed=1 +ni_period_ns=6.5"
