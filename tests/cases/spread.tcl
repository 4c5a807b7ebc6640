# Three gating groups of three flops for two chains

design spread -die {220 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input enable -at {0 60}
input test_mode -at {110 0}
input scan_in -width 2 -at {{0 25} {0 35}}
output scan_out -width 2 -at {{220 25} {220 35}} -tie lo

set x 15
foreach group {a b c} {
    cell u_cg_$group sg13g2_slgcp_1 [list CLK clk GATE enable SCE test_mode GCLK gclk_$group] \
        -at [list $x 50]
    foreach index {0 1 2} {
        flop ${group}$index gclk_$group -at [list $x 20]
        set x [expr {$x + 19}]
    }
    set x [expr {$x + 10}]
}
