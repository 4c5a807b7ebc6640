# Dont-touch flop linked across trees

design dont_touch_cross -die {200 90}

input clk_a -at {0 45}
input clk_b -at {200 45}
input test_clk -at {100 90}
input test_mode -at {100 0}
input rst_n -at {0 10}
input scan_en -at {0 80}
input scan_in -at {0 25}
output scan_out -at {200 25} -tie lo

foreach tree {a b} x {20 170} {
    cell u_mux_$tree sg13g2_mux2_2 [list A0 clk_$tree A1 test_clk S test_mode X clk_${tree}_m] \
        -at [list $x 45]
}

# Link a0 on tree a to the dont-touch dt_b on tree b, with no latch between
foreach index {0 1} {
    flop a$index clk_a_m -at [list [expr {15 + 22 * $index}] 20]
    flop b$index clk_b_m -at [list [expr {140 + 22 * $index}] 20]
}
flop dt_b clk_b_m -scd a0_q -sce scan_en -at {100 20}
dont_touch inst dt_b
