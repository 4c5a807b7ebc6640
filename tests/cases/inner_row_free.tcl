# One gate over a row, with a segment inside and a free flop beside it

design inner_row_free -die {200 60}

input clk -at {0 45}
input rst_n -at {0 5}
input scan_en -at {0 55}
input enable -at {100 60}
input test_mode -at {100 0}
input data -at {200 45}
input scan_in -at {0 20}
output scan_out -at {200 20} -tie lo

cell u_cg sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk} -at {80 40}

# Place the gated flops left to right
foreach index {0 1 2 3 4 5} {
    flop g$index gclk -d data -at [list [expr {20 + 25 * $index}] 20]
}

# Place an ungated flop in the next row, between g1 and g2
flop u0 clk -d data -at {57 26}
