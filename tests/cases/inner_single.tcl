# Six free flops in a row

design inner_single -die {200 60}

input clk -at {0 45}
input rst_n -at {0 5}
input scan_en -at {0 55}
input data -at {200 45}
input scan_in -at {0 20}
output scan_out -at {200 20} -tie lo

foreach index {0 1 2 3 4 5} {
    flop f$index clk -d data -at [list [expr {20 + 25 * $index}] 20]
}
