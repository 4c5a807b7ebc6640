# Three chains, one of them over the maximum length

design inner_over -die {300 150}

input clk -at {0 90}
input rst_n -at {0 5}
input scan_en -at {0 145}
input data -at {150 150}
input scan_in -width 3 -at {{0 20} {300 60} {0 120}}
output scan_out -width 3 -at {{300 20} {300 80} {300 120}}

# Place a segment in the lower row, three flops far to the right and four
# flops in the upper row, with x among them
foreach index {0 1 2 3} {
    flop s$index clk -d data -at [list [expr {20 + 25 * $index}] 20]
    flop c$index clk -d data -at [list [expr {20 + 25 * $index}] 120]
}
foreach index {0 1 2} {
    flop p$index clk -d data -at [list [expr {220 + 25 * $index}] 70]
}
flop x clk -d data -at {57 124}
