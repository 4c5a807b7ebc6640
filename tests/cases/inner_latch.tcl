# A gated row on one tree, with a segment through a flop of another tree

design inner_latch -die {220 100}

input clk_a -at {0 50}
input clk_b -at {220 50}
input test_clk -at {110 100}
input test_mode -at {110 0}
input rst_n -at {0 10}
input scan_en -at {0 90}
input enable -at {0 70}
input data -at {220 80}
input scan_in -at {0 20}
output scan_out -at {220 20}

cell u_mux_a sg13g2_mux2_2 {A0 clk_a A1 test_clk S test_mode X clk_a_m} -at {20 60}
cell u_mux_b sg13g2_mux2_2 {A0 clk_b A1 test_clk S test_mode X clk_b_m} -at {180 60}
cell u_cg_a sg13g2_slgcp_1 {CLK clk_a_m GATE enable SCE test_mode GCLK gclk_a} -at {70 60}

# Place the gated flops with a gap for b0 in the middle
foreach index {0 1 2 3 4 5} x {20 45 70 120 145 170} {
    flop a$index gclk_a -d data -at [list $x 20]
}
flop b0 clk_b_m -d data -at {95 20}
