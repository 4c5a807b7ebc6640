# Two gates in one row, joined by a segment, and a free flop beside them

design inner_two_gates -die {240 60}

input clk -at {0 45}
input rst_n -at {0 5}
input scan_en -at {0 55}
input enable -at {120 60}
input test_mode -at {120 0}
input data -at {240 45}
input scan_in -at {0 20}
output scan_out -at {240 20} -tie lo

cell u_cg_g sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk_g} -at {60 40}
cell u_cg_h sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk_h} -at {160 40}

# Place G on the left and H on the right
foreach index {0 1 2 3} {
    flop g$index gclk_g -d data -at [list [expr {20 + 25 * $index}] 20]
    flop h$index gclk_h -d data -at [list [expr {120 + 25 * $index}] 20]
}

# Place a free flop in the next row, between g2 and g3
flop u0 clk -d data -at {82 26}
