# Scan ports against a deep test clock

design port_budget -die {160 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input data -at {80 80}
input scan_in -at {0 25}
output scan_out -at {160 25} -tie lo

# Delay every flop's clock by the same chain of delay cells
set net clk
foreach index {0 1 2} {
    cell u_clk_delay$index sg13g2_dlygate4sd1_1 [list A $net X clk_tree$index] \
        -at [list [expr {20 + 6 * $index}] 55]
    set net clk_tree$index
}
foreach index {0 1 2 3} {
    flop f$index $net -d data -at [list [expr {15 + 30 * $index}] 20]
}
