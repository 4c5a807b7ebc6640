# Three hundred flops

design grid -die {620 520}

input clk_a -at {0 260}
input clk_b -at {620 260}
input test_clk -at {310 520}
input test_mode -at {310 0}
input rst_n -at {0 10}
input scan_en -at {0 500}
input enable -at {0 480}
set ins {}
set outs {}
foreach index {0 1 2 3 4 5 6} {
    lappend ins [list 0 [expr {40 + 60 * $index}]]
    lappend outs [list 620 [expr {40 + 60 * $index}]]
}
input scan_in -width 7 -at $ins
output scan_out -width 7 -at $outs -tie lo

# Draw spots from a fixed linear congruential sequence
set ::case::state 12345
proc ::case::draw {low high} {
    variable state
    set state [expr {(1103515245 * $state + 12345) % 2147483648}]
    return [expr {$low + ($high - $low) * ($state / 2147483648.0)}]
}

cell u_mux_a sg13g2_mux2_2 {A0 clk_a A1 test_clk S test_mode X clk_a_m} -at {20 260}
cell u_inv_a sg13g2_inv_1 {A clk_a_m Y clk_a_n} -at {30 260}
cell u_mux_b sg13g2_mux2_2 {A0 clk_b A1 test_clk S test_mode X clk_b_m} -at {590 260}

# Gating groups, two of them with a falling branch
foreach gate {0 1 2 3 4 5} size {12 9 14 8 11 10} falling {2 2 0 0 0 0} {
    set cx [draw 60 540]
    set cy [draw 40 460]
    cell u_cg$gate sg13g2_slgcp_1 [list CLK clk_a_m GATE enable SCE test_mode GCLK gclk$gate] \
        -at [list $cx $cy]
    for {set index 0} {$index < $size} {incr index} {
        flop g${gate}_r$index gclk$gate -at [list [draw [expr {$cx - 30}] [expr {$cx + 30}]] \
                                                  [draw [expr {$cy - 20}] [expr {$cy + 20}]]]
    }
    if {$falling} {
        cell u_cg${gate}_inv sg13g2_inv_1 [list A gclk$gate Y gclk${gate}_n] \
            -at [list [expr {$cx + 10}] $cy]
        for {set index 0} {$index < $falling} {incr index} {
            flop g${gate}_f$index gclk${gate}_n -at [list [draw [expr {$cx - 30}] [expr {$cx + 30}]] \
                                                          [draw [expr {$cy - 20}] [expr {$cy + 20}]]]
        }
    }
}

# Free flops on each tree and edge
foreach prefix {ar af br} net {clk_a_m clk_a_n clk_b_m} count {122 30 82} {
    for {set index 0} {$index < $count} {incr index} {
        flop ${prefix}$index $net -at [list [draw 15 580] [draw 15 490]]
    }
}
