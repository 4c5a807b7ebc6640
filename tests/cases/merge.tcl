# Gating groups joined by a segment

design merge -die {260 110}

input clk -at {0 55}
input rst_n -at {0 10}
input scan_en -at {0 100}
input enable -at {0 80}
input test_mode -at {130 0}
input scan_in -width 2 -at {{0 30} {0 70}}
output scan_out -width 2 -at {{260 30} {260 70}} -tie lo

# Place the groups far apart so that only the rules keep them together
cell u_cg_p sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk_p} -at {20 50}
cell u_cg_q sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk_q} -at {220 50}
foreach index {0 1 2} {
    flop p$index gclk_p -at [list [expr {15 + 22 * $index}] 20]
    flop q$index gclk_q -at [list [expr {190 + 22 * $index}] 95]
}

# Place free flops between them
foreach index {0 1 2 3 4 5} {
    flop f$index clk -at [list [expr {20 + 38 * $index}] 60]
}
