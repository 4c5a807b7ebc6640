# After a netlist drop

design prev -die {240 100}

input clk_a -at {0 50}
input clk_b -at {240 50}
input test_clk -at {120 100}
input test_mode -at {120 0}
input rst_n -at {0 10}
input scan_en -at {0 90}
input scan_in -width 2 -at {{0 20} {0 80}}
output scan_out -width 2 -at {{240 20} {240 80}} -tie lo

foreach tree {a b} x {20 220} {
    cell u_mux_$tree sg13g2_mux2_2 [list A0 clk_$tree A1 test_clk S test_mode X clk_${tree}_m] \
        -at [list $x 50]
}
# Drop r3 and rename s1
foreach index {0 1 2 4 5 6 7} {
    flop r$index clk_a_m -at [list [expr {15 + 25 * $index}] 20]
}
flop s0 clk_b_m -at {140 80}
flop s1_new clk_b_m -at {162 80}
flop s2 clk_b_m -at {184 80}
flop s3 clk_b_m -at {206 80}

# Place each new flop beside a survivor of one chain
flop n0 clk_a_m -at {140 27}
flop n1 clk_b_m -at {184 87}
