# Gating groups that interleave

design interleave -die {300 110}

input clk -at {0 55}
input test_clk -at {150 110}
input test_mode -at {150 0}
input rst_n -at {0 5}
input scan_en -at {0 100}
input enable -at {0 70}
input data -at {300 55}
input scan_in -width 2 -at {{0 21} {0 81}}
output scan_out -width 2 -at {{300 21} {300 81}} -tie lo

cell u_mux sg13g2_mux2_2 {A0 clk A1 test_clk S test_mode X clk_m} -at {20 50}
cell u_inv sg13g2_inv_1 {A clk_m Y clk_n} -at {30 50}
cell u_cg_a sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk_a} -at {90 40}
cell u_cg_b sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk_b} -at {190 40}
cell u_cg_c sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk_c} -at {140 60}
cell u_cg_c_inv sg13g2_inv_1 {A gclk_c Y gclk_c_n} -at {155 60}

# Alternate two groups and free flops along the lower row, as FIFO entries
# gated one by one
foreach index {0 1 2 3} {
    set x [expr {15 + 66 * $index}]
    flop a$index gclk_a -d data -at [list $x 20]
    flop b$index gclk_b -d data -at [list [expr {$x + 22}] 20]
    flop u$index clk_m -d data -at [list [expr {$x + 44}] 20]
}

# Alternate a mixed-edge group with free flops of both edges in the upper
# row, the falling ones at the far end from the scan-in port
foreach index {0 1 2 3} {
    set x [expr {15 + 44 * $index}]
    flop c_r$index gclk_c -d data -at [list $x 80]
    flop v$index clk_m -d data -at [list [expr {$x + 22}] 80]
}
foreach index {0 1} {
    set x [expr {191 + 44 * $index}]
    flop c_f$index gclk_c_n -d data -at [list $x 80]
    flop n$index clk_n -d data -at [list [expr {$x + 22}] 80]
}
