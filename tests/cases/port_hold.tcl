# Scan-out port with a hold budget

design port_hold -die {160 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input data -at {80 80}
input scan_in -width 1 -at {{0 25}}
output scan_out -width 1 -at {{160 25}} -tie lo

foreach index {0 1 2 3} {
    flop f$index clk -d data -at [list [expr {15 + 30 * $index}] 20]
}
