# Clock sinks on long tree wires

design clock_sinks -die {700 400}

input clk -at {0 200}
input rst_n -at {0 20}
input enable -at {0 240}
input test_mode -at {0 260}

# Drive the trunk from a weak root buffer, so that registers on it read a
# slow clock, and gate a second tree from the same port
cell u_root sg13g2_buf_4 {A clk X clk_trunk} -at {40 200}
cell u_cg sg13g2_slgcp_1 {CLK clk GATE enable SCE test_mode GCLK gclk} -at {40 241.92}

# Add leaves of the trunk, each with its own registers
cell u_leaf_w sg13g2_buf_8 {A clk_trunk X clk_w} -at {80 200}
foreach index {0 1 2} {
    flop w$index clk_w -at [list [expr {80 + 25 * $index}] 181.44]
}
cell u_leaf_full sg13g2_buf_8 {A clk_trunk X clk_full} -at {400 98.28}
foreach index {0 1 2 3 4 5 6 7} {
    flop full$index clk_full -at [list [expr {430 + 25 * ($index % 4)}] [expr {98.28 - 3.78 * ($index / 4)}]]
}
cell u_leaf_e sg13g2_buf_8 {A clk_trunk X clk_e} -at {400 120.96}
foreach index {0 1} {
    flop e$index clk_e -at [list [expr {430 + 25 * $index}] 120.96]
}
cell u_leaf_alt sg13g2_buf_8 {A clk_trunk X clk_alt} -at {400 151.2}
foreach index {0 1} {
    flop alt$index clk_alt -at [list [expr {430 + 25 * $index}] 151.2]
}

# Add leaves of the gated tree beside the trunk's far registers
cell u_gleaf sg13g2_buf_8 {A gclk X gclk_near} -at {400 109.62}
foreach index {0 1} {
    flop g$index gclk_near -at [list [expr {430 + 25 * $index}] 109.62]
}
cell u_gleaf_corner sg13g2_buf_8 {A gclk X gclk_corner} -at {640 359.1}
flop gc0 gclk_corner -at {600 359.1}

# Hang three registers on long upper-level wires: one beside the trunk's
# leaves, one with no leaf of its tree nearby, and one of the gated tree
# beside the trunk's west leaf
flop reg_move clk_trunk -at {400 105.84}
flop reg_alone clk_trunk -at {650 370.44}
flop reg_gated gclk -at {120 215.46}
