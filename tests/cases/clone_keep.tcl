# Wide clock gates that cloning must leave whole

design clone_keep -die {340 240}

input clk -at {0 120}
input test_clk -at {170 240}
input test_mode -at {170 0}
input rst_n -at {0 5}
input scan_en -at {0 235}
input enable -at {0 225}
input scan_in -width 2 -at {{0 60} {0 180}}
output scan_out -width 2 -at {{340 60} {340 180}} -tie lo

cell u_mux sg13g2_mux2_2 {A0 clk A1 test_clk S test_mode X clk_m} -at {20 120}

# Give each gate two flops at the left end of its row and two at the right end
proc gated_row {gate y names {enable_net enable}} {
    cell $gate sg13g2_slgcp_1 [list CLK clk_m GATE $enable_net SCE test_mode GCLK gclk_$gate] \
        -at [list 40 [expr {$y + 8}]]
    foreach name $names x {15 30 290 305} {
        flop $name gclk_$gate -at [list $x $y]
    }
}

# Load the gated clock with an inverter and falling flops
gated_row u_cg_inv 20 {i0 i1 i2 i3}
cell u_inv_i sg13g2_inv_1 {A gclk_u_cg_inv Y gclk_inv_n} -at {60 28}
flop i4 gclk_inv_n -at {45 20}
flop i5 gclk_inv_n -at {275 20}

# Load the gated clock with a plain flop
gated_row u_cg_plain 50 {p0 p1 p2 p3}
flop u_plain gclk_u_cg_plain -master sg13g2_dfrbp_1 -at {160 50}

# Exclude x3 in the chain specification
gated_row u_cg_excl 80 {x0 x1 x2 x3}

# Freeze the gate itself
gated_row u_cg_dt 110 {t0 t1 t2 t3}
dont_touch inst u_cg_dt

# Freeze the enable net of one gate
cell u_en_buf sg13g2_buf_1 {A enable X en_dt} -at {20 148}
gated_row u_cg_dtnet 140 {n0 n1 n2 n3} en_dt
dont_touch net en_dt

# Freeze h1, which h0 already drives as an earlier stitch would have
cell u_cg_dtflop sg13g2_slgcp_1 {CLK clk_m GATE enable SCE test_mode GCLK gclk_u_cg_dtflop} -at {40 178}
flop h0 gclk_u_cg_dtflop -at {15 170}
flop h1 gclk_u_cg_dtflop -scd h0_q -sce scan_en -at {30 170}
flop h2 gclk_u_cg_dtflop -at {290 170}
flop h3 gclk_u_cg_dtflop -at {305 170}
dont_touch inst h1

# Leave one gate that can be cloned
gated_row u_cg_ok 200 {k0 k1 k2 k3}
