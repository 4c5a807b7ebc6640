# Mixed-edge clock gate, flops fed from a data port

design inner_mixed -die {240 120}

input clk -at {0 60}
input test_clk -at {120 120}
input test_mode -at {120 0}
input rst_n -at {0 20}
input scan_en -at {0 100}
input enable -at {0 80}
input data -at {240 60}
input scan_in -width 2 -at {{0 30} {0 90}}
output scan_out -width 2 -at {{240 30} {240 90}} -tie lo

cell u_mux sg13g2_mux2_2 {A0 clk A1 test_clk S test_mode X clk_m} -at {20 60}
cell u_inv sg13g2_inv_1 {A clk_m Y clk_n} -at {30 60}
cell u_cg sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk} -at {120 60}
cell u_cg_inv sg13g2_inv_1 {A gclk Y gclk_n} -at {135 60}

# Place the gated flops in a row, the falling ones at the left end
flop g_f0 gclk_n -d data -at {20 20}
flop g_f1 gclk_n -d data -at {45 20}
foreach index {0 1 2 3 4 5} {
    flop g_r$index gclk -d data -at [list [expr {70 + 25 * $index}] 20]
}

# Place ungated falling flops right beside the gated falling ones
foreach index {0 1 2 3} {
    flop o_f$index clk_n -d data -at [list [expr {20 + 25 * $index}] 27]
}

# Place ungated rising flops in the upper row
foreach index {0 1 2 3 4 5} {
    flop o_r$index clk_m -d data -at [list [expr {20 + 35 * $index}] 95]
}
