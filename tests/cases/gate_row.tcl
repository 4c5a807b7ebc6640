# Two gating groups and free flops along one row

design gate_row -die {200 60}

input clk -at {0 45}
input rst_n -at {0 5}
input scan_en -at {0 55}
input enable -at {100 60}
input test_mode -at {100 0}
input data -at {200 45}
input scan_in -at {0 21}
output scan_out -at {200 21} -tie lo

cell u_cg_a sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk_a} -at {60 40}
cell u_cg_b sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk_b} -at {120 40}

# Place the flops in the order a0 b0 u0 a1 b1 u1
foreach index {0 1} {
    set x [expr {15 + 90 * $index}]
    flop a$index gclk_a -d data -at [list $x 20]
    flop b$index gclk_b -d data -at [list [expr {$x + 30}] 20]
    flop u$index clk -d data -at [list [expr {$x + 60}] 20]
}
