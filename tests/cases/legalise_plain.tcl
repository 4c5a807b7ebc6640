# Overlapping cells without a macro

design legalise_plain -die {120 40}

input clk -at {0 20}

foreach index {0 1 2} {
    cell u_flop$index sg13g2_dfrbp_1 [list CLK clk] -at [list [expr {20 + 20 * $index}] 15.12]
}

# Drop a tie cell onto the middle flop
cell u_tie sg13g2_tielo {} -at {45 15.12}
