# Scan flops inside module instances

design hierarchy -die {160 70}
verilog hierarchy.v
keep_hierarchy

input clk -at {0 35}
input rst_n -at {0 10}
input scan_en -at {0 60}
input scan_in -at {0 25}
input din -at {0 45}
output scan_out -at {160 25}
output dout -at {160 45}

# Place the flops in one row, lane by lane
foreach name {t0 u_a/r0 u_a/r1 u_b/r0 u_b/r1 t1} x {15 37 59 81 103 125} {
    place $name $x 20
}
place u_tie 140 40
