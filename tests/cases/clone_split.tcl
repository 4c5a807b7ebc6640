# Three clock gates over a wide block

design clone_split -die {360 240}

input clk -at {0 120}
input test_clk -at {180 240}
input test_mode -at {180 0}
input rst_n -at {0 10}
input scan_en -at {0 230}
input enable -at {0 200}
input enable_b -at {0 100}
input scan_in -width 2 -at {{0 40} {0 160}}
output scan_out -width 2 -at {{360 40} {360 160}} -tie lo

cell u_mux sg13g2_mux2_2 {A0 clk A1 test_clk S test_mode X clk_m} -at {20 120}

# Spread gate a over a row at the bottom left and two short rows at the right
cell u_cg_a sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk_a} -at {280 175}
foreach index {0 1 2 3 4 5} {
    flop a$index gclk_a -at [list [expr {15 + 15 * $index}] 20]
}
foreach index {0 1 2} {
    flop b$index gclk_a -at [list [expr {255 + 30 * $index}] 20]
    flop c$index gclk_a -at [list [expr {255 + 30 * $index}] 200]
}

# Stack d1 and d0 in one column, so that the bisection of gate b orders them by name
cell u_cg_b sg13g2_slgcp_1 {CLK clk_m GATE enable_b SCE test_mode GCLK gclk_b} -at {140 120}
flop d2 gclk_b -at {150 110}
flop d1 gclk_b -at {300 100}
flop d0 gclk_b -at {300 115}
flop d3 gclk_b -at {315 110}

# Keep gate c within any span that the tests use
cell u_cg_c sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk_c} -at {170 170}
foreach index {0 1 2} {
    flop e$index gclk_c -at [list [expr {150 + 15 * $index}] 160]
}
