# Clock mux between a gated clock and the inversion of its clock

design polarity_gated -die {180 90}

input clk -at {0 45}
input clock_enable -at {60 90}
input clock_invert -at {90 90}
input rst_n -at {0 15}
input scan_en -at {0 75}
input scan_in -at {0 30}
output scan_out -at {180 30} -tie lo

# Select the gated clock or the inverted clock for the p flops
cell u_gate sg13g2_slgcp_1 {CLK clk GATE clock_enable SCE scan_en GCLK clk_g} -at {60 50}
cell u_clk_inv sg13g2_inv_1 {A clk Y clk_n} -at {80 50}
cell u_pol sg13g2_mux2_1 {A0 clk_g A1 clk_n S clock_invert X clk_p} -at {90 50}

foreach index {0 1 2} {
    flop f$index clk -at [list [expr {15 + 20 * $index}] 20]
    flop p$index clk_p -at [list [expr {110 + 20 * $index}] 20]
}
