# Forced links

design forced -die {240 110}

input clk_a -at {0 55}
input clk_b -at {240 55}
input test_clk -at {120 110}
input test_mode -at {120 0}
input rst_n -at {0 10}
input scan_en -at {0 100}
input scan_in -at {0 30}
output scan_out -at {240 30} -tie lo

foreach tree {a b} x {20 210} {
    cell u_mux_$tree sg13g2_mux2_2 [list A0 clk_$tree A1 test_clk S test_mode X clk_${tree}_m] \
        -at [list $x 55]
    cell u_inv_$tree sg13g2_inv_1 [list A clk_${tree}_m Y clk_${tree}_n] -at [list [expr {$x + 8}] 55]
}

# Place tree a on the left, tree b on the right
foreach index {0 1 2 3 4} {
    flop a_r$index clk_a_m -at [list [expr {15 + 22 * $index}] 20]
}
foreach index {0 1 2} {
    flop a_f$index clk_a_n -at [list [expr {15 + 22 * $index}] 85]
}
foreach index {0 1} {
    flop b_r$index clk_b_m -at [list [expr {140 + 25 * $index}] 20]
    flop b_f$index clk_b_n -at [list [expr {140 + 25 * $index}] 85]
}
