# Sixty-four chains of one flop each

design wide -die {420 200}

input clk -at {0 100}
input rst_n -at {0 20}
input scan_en -at {0 180}

# Put each chain's ports on the left and right edges
set inputs {}
set outputs {}
for {set index 0} {$index < 64} {incr index} {
    lappend inputs [list 0 [expr {30 + 2 * $index}]]
    lappend outputs [list 420 [expr {30 + 2 * $index}]]
}
input scan_in -width 64 -at $inputs
output scan_out -width 64 -at $outputs -tie lo

# Place four rows of sixteen
for {set index 0} {$index < 64} {incr index} {
    flop f$index clk -at [list [expr {20 + 24 * ($index % 16)}] [expr {30 + 40 * ($index / 16)}]]
}
