# Gating group split between two rows

design spread_group -die {200 110}

input clk -at {0 55}
input rst_n -at {0 5}
input scan_en -at {0 100}
input enable -at {100 110}
input test_mode -at {100 0}
input data -at {200 55}
input scan_in -width 2 -at {{0 21} {0 81}}
output scan_out -width 2 -at {{200 21} {200 81}} -tie lo

cell u_cg sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk} -at {100 50}

# Place half the group in each row among free flops, so that only the
# gating rule keeps it on one chain
foreach row {0 1} y {20 80} {
    foreach index {0 1 2 3 4 5} {
        set x [expr {15 + 30 * $index}]
        if {$index == 2 || $index == 3} {
            flop g${row}_$index gclk -d data -at [list $x $y]
        } else {
            flop f${row}_$index clk -d data -at [list $x $y]
        }
    }
}
