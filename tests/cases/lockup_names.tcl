# Tool names already in use

design lockup_names -die {200 90}

input clk_a -at {0 45}
input clk_b -at {200 45}
input test_clk -at {100 90}
input test_mode -at {100 0}
input rst_n -at {0 10}
input scan_en -at {0 80}
input data -at {0 70}
input scan_in -at {0 25}
output scan_out -at {200 25} -tie lo
output keep_out -at {100 0}

foreach tree {a b} x {20 170} {
    cell u_mux_$tree sg13g2_mux2_2 [list A0 clk_$tree A1 test_clk S test_mode X clk_${tree}_m] \
        -at [list $x 45]
}
foreach index {0 1} {
    flop a$index clk_a_m -at [list [expr {15 + 22 * $index}] 20]
    flop b$index clk_b_m -at [list [expr {140 + 22 * $index}] 20]
}

# Add cells and nets that carry the tool's names
cell escan_lockup_0 sg13g2_dllrq_1 {D data GATE_N clk_a_m RESET_B rst_n Q escan_net_0} -at {80 70}
cell escan_tie_0 sg13g2_tiehi {L_HI escan_net_1} -at {100 70}
cell u_keep sg13g2_and2_1 {A escan_net_0 B escan_net_1 X keep_out} -at {110 70}
