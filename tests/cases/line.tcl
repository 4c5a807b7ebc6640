# Gating groups on a line

design line -die {320 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input enable -at {0 60}
input test_mode -at {160 0}
input scan_in -width 2 -at {{0 25} {0 30}}
output scan_out -width 2 -at {{320 25} {320 30}} -tie lo

# Place each group tight, with wide gaps between groups
set x 15
foreach group {a b c d e} size {3 2 2 3 2} {
    cell u_cg_$group sg13g2_slgcp_1 [list CLK clk GATE enable SCE test_mode GCLK gclk_$group] \
        -at [list $x 50]
    for {set index 0} {$index < $size} {incr index} {
        flop ${group}$index gclk_$group -at [list $x 20]
        set x [expr {$x + 19}]
    }
    set x [expr {$x + 14}]
}
