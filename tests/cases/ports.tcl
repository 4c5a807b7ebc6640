# Port pairs beside far clusters

design ports -die {300 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input data -at {150 80}
input scan_in -width 2 -at {{300 30} {0 30}}
output scan_out -width 2 -at {{300 50} {0 50}} -tie lo

foreach index {0 1 2 3} {
    flop left$index clk -d data -at [list [expr {15 + 20 * $index}] 40]
    flop right$index clk -d data -at [list [expr {205 + 20 * $index}] 40]
}
