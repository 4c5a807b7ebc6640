# Oversized units

design oversize -die {260 100}

input clk -at {0 50}
input rst_n -at {0 10}
input scan_en -at {0 90}
input enable -at {0 70}
input test_mode -at {130 0}
input scan_in -width 2 -at {{0 30} {0 60}}
output scan_out -width 2 -at {{260 30} {260 60}} -tie lo

# Place the run of eight in the lower row
foreach index {0 1 2 3 4 5 6 7} {
    flop "u_run.q_reg\[$index\]" clk -at [list [expr {15 + 28 * $index}] 20]
}

# Place nine gated flops in the upper row
cell u_cg sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk} -at {120 50}
foreach index {0 1 2 3 4 5 6 7 8} {
    flop g$index gclk -at [list [expr {15 + 25 * $index}] 80]
}

# Place four free flops in the middle row
foreach index {0 1 2 3} {
    flop f$index clk -at [list [expr {15 + 60 * $index}] 40]
}
