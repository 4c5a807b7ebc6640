# Two gated rows on two trees, joined by a lockup latch

design inner_boundary -die {240 100}

input clk_a -at {0 50}
input clk_b -at {240 50}
input test_clk -at {120 100}
input test_mode -at {120 0}
input rst_n -at {0 10}
input scan_en -at {0 90}
input enable -at {0 70}
input data -at {240 80}
input scan_in -at {0 20}
output scan_out -at {240 20} -tie lo

cell u_mux_a sg13g2_mux2_2 {A0 clk_a A1 test_clk S test_mode X clk_a_m} -at {20 60}
cell u_mux_b sg13g2_mux2_2 {A0 clk_b A1 test_clk S test_mode X clk_b_m} -at {200 60}
cell u_cg_a sg13g2_slgcp_1 {CLK clk_a_m GATE enable SCE test_mode GCLK gclk_a} -at {50 60}
cell u_cg_b sg13g2_slgcp_1 {CLK clk_b_m GATE enable SCE test_mode GCLK gclk_b} -at {160 60}

# Place tree a on the left and tree b on the right
foreach index {0 1 2 3} {
    flop a$index gclk_a -d data -at [list [expr {20 + 25 * $index}] 20]
    flop b$index gclk_b -d data -at [list [expr {120 + 25 * $index}] 20]
}
