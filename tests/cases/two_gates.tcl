# Two mixed-edge gates on two trees

design two_gates -die {240 100}

input clk_a -at {0 50}
input clk_b -at {240 50}
input test_clk -at {120 100}
input test_mode -at {120 0}
input rst_n -at {0 10}
input scan_en -at {0 90}
input enable -at {0 70}
input scan_in -at {0 30}
output scan_out -at {240 30} -tie lo

# Build each tree with its gate and an inverted branch
foreach tree {a b} x0 {15 125} {
    cell u_mux_$tree sg13g2_mux2_2 [list A0 clk_$tree A1 test_clk S test_mode X clk_${tree}_m] \
        -at [list [expr {$x0 + 10}] 60]
    cell u_cg_$tree sg13g2_slgcp_1 [list CLK clk_${tree}_m GATE enable SCE test_mode GCLK gclk_$tree] \
        -at [list [expr {$x0 + 30}] 60]
    cell u_inv_$tree sg13g2_inv_1 [list A gclk_$tree Y gclk_${tree}_n] -at [list [expr {$x0 + 45}] 60]
    foreach index {0 1 2} {
        flop ${tree}_r$index gclk_$tree -at [list [expr {$x0 + 25 * $index}] 20]
    }
    foreach index {0 1} {
        flop ${tree}_f$index gclk_${tree}_n -at [list [expr {$x0 + 25 * $index}] 35]
    }
}
