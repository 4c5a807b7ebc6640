# Eight flops on one clock

design small -die {140 90}

input clk -at {0 45}
input rst_n -at {0 15}
input scan_en -at {0 75}
input scan_in -width 2 -at {{0 30} {0 60}}
output scan_out -width 2 -at {{140 30} {140 60}} -tie lo

# Place two rows of four
foreach index {0 1 2 3} x {15 40 65 90} {
    flop f$index clk -at [list $x 20]
    flop f[expr {$index + 4}] clk -at [list $x 55]
}
flop u_plain clk -master sg13g2_dfrbp_1 -at {60 37}
