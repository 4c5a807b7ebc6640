# Two chains at the maximum length

design inner_limit -die {140 100}

input clk -at {0 50}
input rst_n -at {0 5}
input scan_en -at {0 95}
input enable -at {70 100}
input test_mode -at {70 0}
input data -at {140 50}
input scan_in -width 2 -at {{0 20} {0 80}}
output scan_out -width 2 -at {{140 20} {140 80}} -tie lo

cell u_cg sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk} -at {60 40}

# Place the gated flops in the lower row and the free ones in the upper row,
# with the last free one beside the gated row
foreach index {0 1 2 3} {
    flop g$index gclk -d data -at [list [expr {20 + 25 * $index}] 20]
}
foreach index {0 1 2} {
    flop h$index clk -d data -at [list [expr {20 + 25 * $index}] 80]
}
flop h3 clk -d data -at {57 26}
