# Dont-touch flops

design dont_touch -die {200 100}

input clk -at {0 50}
input rst_n -at {0 10}
input scan_en -at {0 90}
input scan_in -width 2 -at {{0 30} {0 70}}
output scan_out -width 2 -at {{200 30} {200 70}} -tie lo

foreach index {0 1 2 3 4 5} {
    flop f$index clk -at [list [expr {15 + 30 * $index}] [expr {$index < 3 ? 20 : 80}]]
}

# Link p0 to dt_on already, as an earlier stitch would have
flop p0 clk -at {60 50}
flop dt_on clk -scd p0_q -sce scan_en -at {90 50}
dont_touch inst dt_on

# Leave dt_free unlinked and give dt_net a dont-touch output net
flop dt_free clk -at {130 50}
dont_touch inst dt_free
flop dt_net clk -at {160 35}
dont_touch net dt_net_q

# Tie the scan-data pin of dt_scd and the scan-enable pin of dt_sce to dont-touch nets
cell u_tie_scd sg13g2_tielo {L_LO dt_zero} -at {130 65}
flop dt_scd clk -scd dt_zero -at {100 80}
dont_touch net dt_zero
cell u_tie_sce sg13g2_tielo {L_LO dt_se_zero} -at {130 35}
flop dt_sce clk -sce dt_se_zero -at {100 20}
dont_touch net dt_se_zero

# Freeze a plain synchroniser
flop u_sync clk -master sg13g2_dfrbp_1 -at {160 65}
dont_touch inst u_sync
