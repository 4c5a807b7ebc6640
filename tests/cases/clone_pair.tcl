# One clock gate over two rows far apart

design clone_pair -die {120 220}

input clk -at {0 110}
input test_clk -at {60 220}
input test_mode -at {60 0}
input rst_n -at {0 5}
input scan_en -at {0 215}
input enable -at {0 100}
input scan_in -at {0 30}
output scan_out -at {0 190} -tie lo

cell u_mux sg13g2_mux2_2 {A0 clk A1 test_clk S test_mode X clk_m} -at {20 110}
cell u_cg sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk} -at {40 40}

# Place one row of four near the gate and one high above it
foreach index {0 1 2 3} {
    set x [expr {20 + 15 * $index}]
    flop g$index gclk -at [list $x 20]
    flop g[expr {$index + 4}] gclk -at [list $x 180]
}
