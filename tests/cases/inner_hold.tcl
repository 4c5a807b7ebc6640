# Four free flops in a row

design inner_hold -die {140 60}

input clk -at {0 45}
input rst_n -at {0 5}
input scan_en -at {0 55}
input data -at {140 45}
input scan_in -at {0 20}
output scan_out -at {140 20} -tie lo

foreach index {0 1 2 3} {
    flop f$index clk -d data -at [list [expr {20 + 25 * $index}] 20]
}
