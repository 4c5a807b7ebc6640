# Long nets after global routing

design post_global_route -die {600 300}

input clk -at {0 150}
input rst_n -at {0 20}
output far_out -at {600 280}

# Fan one register out to registers across the die
flop source clk -q fan -at {20 150.22}
foreach index {0 1 2 3 4 5} x {120 200 300 380 470 560} y {40.06 260.62 150.22 70.3 230.38 120.73} {
    flop sink$index clk -d fan -at [list $x $y]
}

# Drive a port from the far corner
cell u_out sg13g2_buf_1 {A fan X far_out} -at {560 279.7}

# Put two registers side by side for a short path that fails hold
flop near0 clk -at {60 100.08}
flop near1 clk -d near0_q -at {82 100.08}
