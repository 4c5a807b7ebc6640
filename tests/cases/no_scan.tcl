# Plain flops only

design no_scan -die {100 60}

input clk -at {0 30}
input rst_n -at {0 10}
input scan_en -at {0 50}
input scan_in -at {0 20}
output scan_out -at {100 20} -tie lo

foreach index {0 1 2} {
    flop p$index clk -master sg13g2_dfrbp_1 -at [list [expr {15 + 22 * $index}] 20]
}
