# Fully loaded flop output

design fanout -die {200 110}

input clk -at {0 55}
input rst_n -at {0 10}
input scan_en -at {0 100}
input din -at {0 80}
input scan_in -at {0 30}
output scan_out -at {200 30} -tie lo
output dout -width 8 -at {{200 40} {200 45} {200 50} {200 55} {200 60} {200 65} {200 70} {200 75}}

# Drive eight loads from the hub, the last of them through a buffer
flop u_hub clk -d din -at {90 50}
foreach index {0 1 2 3 4 5 6} {
    cell u_load$index sg13g2_buf_1 [list A u_hub_q X dout\[$index\]] \
        -at [list [expr {70 + 8 * $index}] 65]
}
cell u_split sg13g2_buf_1 {A u_hub_q X u_split_q} -at {112 60}
cell u_load7 sg13g2_buf_1 {A u_split_q X dout[7]} -at {126 65}

# Place a row of flops on each side of the hub
foreach index {0 1 2 3} {
    flop l$index clk -at [list [expr {15 + 19 * $index}] 50]
    flop r$index clk -at [list [expr {115 + 19 * $index}] 50]
}
