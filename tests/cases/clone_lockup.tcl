# Gated row on one tree beside a row on another

design clone_lockup -die {340 100}

input clk_a -at {0 50}
input clk_b -at {340 50}
input test_clk -at {170 100}
input test_mode -at {170 0}
input rst_n -at {0 5}
input scan_en -at {0 95}
input enable -at {0 70}
input scan_in -at {0 20}
output scan_out -at {340 20} -tie lo

cell u_mux_a sg13g2_mux2_2 {A0 clk_a A1 test_clk S test_mode X clk_a_m} -at {20 50}
cell u_mux_b sg13g2_mux2_2 {A0 clk_b A1 test_clk S test_mode X clk_b_m} -at {300 50}
cell u_cg_a sg13g2_slgcp_1 {CLK clk_a_m GATE enable SCE test_mode GCLK gclk_a} -at {40 40}

# Split the gated row into a group near its gate and one far from it
foreach index {0 1 2 3} {
    flop a$index gclk_a -at [list [expr {15 + 15 * $index}] 20]
    flop a[expr {$index + 4}] gclk_a -at [list [expr {200 + 15 * $index}] 20]
}
foreach index {0 1 2 3} {
    flop b$index clk_b_m -at [list [expr {270 + 15 * $index}] 60]
}
