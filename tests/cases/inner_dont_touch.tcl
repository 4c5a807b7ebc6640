# Five gated flops in a row

design inner_dont_touch -die {160 60}

input clk -at {0 45}
input rst_n -at {0 5}
input scan_en -at {0 55}
input enable -at {80 60}
input test_mode -at {80 0}
input data -at {160 45}
input scan_in -at {0 20}
output scan_out -at {160 20} -tie lo

cell u_cg sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk} -at {70 40}

foreach index {0 1 2 3 4} {
    flop g$index gclk -d data -at [list [expr {20 + 25 * $index}] 20]
}
