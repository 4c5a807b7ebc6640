# Tie cell crowded at an SRAM's edge

design legalise_sram -die {805 117}
lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef

input clk -at {0 100}

# Rows start 11.34 um up and are 3.78 um tall
proc row_y {row} {
    return [expr {11.34 + 3.78 * $row}]
}

# Place the macro across the core from row 4, so that rows 0 to 3 lie below
# it and rows 22 to 24 above it. The core is 0.32 um wider than the macro,
# so no cell fits beside it.
cell u_sram RM_IHPSG13_1P_64x64_c2_bm_bist {A_CLK clk A_BIST_EN bist_en_low} \
    -at [list 10.08 [row_y 4]]

# Fill the three rows above the macro from the core's left edge to x = 400
set width 13.92
foreach row {22 23 24} {
    for {set column 0} {10.08 + ($column + 1) * $width <= 400} {incr column} {
        cell crowd_${row}_$column sg13g2_dfrbp_1 [list CLK clk] \
            -at [list [expr {10.08 + $column * $width}] [row_y $row]]
    }
}

# Drop the macro's tie cell onto the crowd at x = 100. The nearest free site
# is then 19 rows down, below the macro, and the nearest one above it is
# 300 um along the row, outside the stock window's 240 um.
cell u_tie sg13g2_tielo {L_LO bist_en_low} -at [list 100 [row_y 22]]
