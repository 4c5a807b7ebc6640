# Capture branch below the launch leaf

design stage_margin -die {200 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input data -at {100 80}
input scan_in -at {0 25}
output scan_out -at {200 25} -tie lo

# Clock the g flops three buffers below the net of the f flops
set net clk
foreach index {0 1 2} {
    cell u_clk_buf$index sg13g2_buf_2 [list A $net X clk_deep$index] \
        -at [list [expr {90 + 6 * $index}] 55]
    set net clk_deep$index
}
foreach index {0 1 2 3} {
    flop f$index clk -d data -at [list [expr {15 + 20 * $index}] 20]
    flop g$index $net -d data -at [list [expr {105 + 20 * $index}] 20]
}
