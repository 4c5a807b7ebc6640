# Tied scan pins

design ties -die {160 90}

input clk -at {0 45}
input rst_n -at {0 10}
input scan_en -at {0 80}
input scan_in -width 2 -at {{0 30} {0 60}}
output scan_out -width 2 -at {{160 30} {160 60}} -tie lo

foreach index {0 1 2 3 4 5} {
    set x [expr {20 + 40 * ($index % 3)}]
    set y [expr {$index < 3 ? 20 : 60}]
    cell tie_scd_$index sg13g2_tielo [list L_LO scd_zero_$index] -at [list [expr {$x + 20}] $y]
    cell tie_sce_$index sg13g2_tielo [list L_LO sce_zero_$index] -at [list [expr {$x + 23}] $y]
    flop f$index clk -scd scd_zero_$index -sce sce_zero_$index -at [list $x $y]
}
