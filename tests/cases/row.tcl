# One row out of order

design row -die {300 60}

input clk -at {0 45}
input rst_n -at {0 10}
input scan_en -at {0 55}
input data -at {150 60}
input scan_in -at {0 21}
output scan_out -at {300 21} -tie lo

foreach index {7 2 11 0 5 9 3 10 1 6 8 4} {
    flop u_row$index clk -d data -at [list [expr {15 + 22 * $index}] 20]
}
