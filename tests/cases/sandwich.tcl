# Segment between free flops

design sandwich -die {300 60}

input clk -at {0 45}
input rst_n -at {0 10}
input scan_en -at {0 55}
input data -at {0 35}
input scan_in -at {0 21}
output scan_out -at {300 21} -tie lo

# Place three free flops at the left, the segment in the middle, three at the
# right. Every D comes from a port, so that no functional route runs along the row.
foreach index {0 1 2} {
    flop l$index clk -d data -at [list [expr {15 + 20 * $index}] 20]
    flop r$index clk -d data -at [list [expr {225 + 20 * $index}] 20]
}
foreach index {0 1 2 3} {
    flop "u_mid.q_reg\[$index\]" clk -d data -at [list [expr {100 + 22 * $index}] 20]
}
