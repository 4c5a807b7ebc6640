# Inverting clock mux of AND-OR-invert logic between two clocks

design polarity_aoi_mux -die {180 90}

input clk -at {0 45}
input test_clk -at {90 90}
input test_mode -at {90 0}
input rst_n -at {0 15}
input scan_en -at {0 75}
input scan_in -at {0 30}
output scan_out -at {180 30} -tie lo

# The select reaches the gate in both polarities, the clocks in one each
cell u_select_inv sg13g2_inv_1 {A test_mode Y functional_mode} -at {80 60}
cell u_pol sg13g2_a22oi_1 {A1 clk A2 functional_mode B1 test_clk B2 test_mode Y clk_p} -at {90 50}

foreach index {0 1 2} {
    flop f$index clk -at [list [expr {15 + 20 * $index}] 20]
    flop p$index clk_p -at [list [expr {110 + 20 * $index}] 20]
}
