# Clock mux between a clock and its buffered copy

design polarity_agree -die {180 90}

input clk -at {0 45}
input clock_select -at {90 90}
input rst_n -at {0 15}
input scan_en -at {0 75}
input scan_in -at {0 30}
output scan_out -at {180 30} -tie lo

# Both mux inputs carry the clock with the same polarity
cell u_clk_buf sg13g2_buf_1 {A clk X clk_b} -at {80 50}
cell u_pol sg13g2_mux2_1 {A0 clk A1 clk_b S clock_select X clk_p} -at {90 50}

foreach index {0 1 2} {
    flop f$index clk -at [list [expr {15 + 20 * $index}] 20]
    flop p$index clk_p -at [list [expr {110 + 20 * $index}] 20]
}
