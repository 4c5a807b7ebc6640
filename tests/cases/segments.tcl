# Synthesis-named register run

design segments -die {260 120}

input clk -at {0 60}
input rst_n -at {0 10}
input scan_en -at {0 110}
input scan_in -width 2 -at {{0 30} {0 90}}
output scan_out -width 2 -at {{260 30} {260 90}} -tie lo

# Scatter the run so that placement alone would not keep its order
set spots {
    {200 20} {15 95} {120 55} {60 20} {230 95} {90 75}
    {150 20} {40 55} {180 75} {15 20} {100 95} {210 55}
}
foreach index {0 1 2 3 4 5 6 7 8 9 10 11} spot $spots {
    flop "u_sr.q_reg\[$index\]\$_DFF_PN0_" clk -at $spot
}

# Place three flops for an explicit order and nine free flops
flop u_ctl.c clk -at {40 40}
flop u_ctl.a clk -at {70 40}
flop u_ctl.b clk -at {100 40}
foreach index {0 1 2 3 4 5 6 7 8} {
    flop free$index clk -at [list [expr {15 + 26 * $index}] 110]
}
