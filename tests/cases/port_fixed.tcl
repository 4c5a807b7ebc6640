# Two rows of flops ending at buffered scan-out ports

design port_fixed -die {200 80}

input clk -at {100 80}
input rst_n -at {0 40}
input scan_en -at {100 0}
input data -at {200 40}
input scan_in -width 2 -at {{0 20} {0 60}}
output scan_out -width 2 -at {{200 20} {200 60}} -tie lo

foreach row {a b} y {20 60} {
    foreach index {0 1 2 3 4} {
        flop $row$index clk -d data -at [list [expr {30 + 30 * $index}] $y]
    }
}
