# Block after scan replacement

design flow_like -die {320 220}

input clk_a -at {0 110}
input clk_b -at {320 110}
input test_clk -at {160 220}
input test_mode -at {160 0}
input rst_n -at {0 10}
input scan_en -at {0 210}
input din -at {0 190}
input rf_we -at {0 170}
input scan_in -width 4 -at {{0 40} {0 80} {0 140} {0 180}}
output scan_out -width 4 -at {{320 40} {320 80} {320 140} {320 180}} -tie lo_buffered

# Buffer the test ports and build the two clock muxes
cell input97 sg13g2_buf_1 {A test_mode X net97} -at {160 15}
cell input98 sg13g2_buf_1 {A test_clk X net98} -at {160 205}
cell u_clk_mux_a sg13g2_mux2_1 {A0 clk_a A1 net98 S net97 X clk_a_m} -at {20 110}
cell u_clk_mux_b sg13g2_mux2_1 {A0 clk_b A1 net98 S net97 X clk_b_m} -at {290 110}

# Place a gated register file of sixteen flops
cell u_rf_gate sg13g2_slgcp_1 {CLK clk_a_m GATE rf_we SCE net97 GCLK rf_gclk} -at {80 60}
for {set index 0} {$index < 16} {incr index} {
    flop "rf_q\[$index\]\$_DFF_PN0_" rf_gclk -master sg13g2_sdfrbpq_1 \
        -at [list [expr {40 + 20 * ($index % 8)}] [expr {30 + 8 * ($index / 8)}]]
}

# Place falling flops without reset, each with its own reset tie
cell _467_ sg13g2_inv_1 {A clk_a_m Y clk_a_n} -at {40 110}
for {set index 0} {$index < 8} {incr index} {
    set name "neg_q\[$index\]\$_DFF_N_"
    cell "${name}_[expr {10 + $index}]" sg13g2_tiehi [list L_HI neg_reset_$index] \
        -at [list [expr {40 + 22 * $index}] 95]
    flop $name clk_a_n -master sg13g2_sdfrbpq_1 -reset neg_reset_$index \
        -at [list [expr {40 + 22 * $index}] 88]
}

# Place the status shift register, wired as one
set previous din
for {set index 0} {$index < 8} {incr index} {
    set name "status_shift_q\[$index\]\$_DFF_PN0_"
    flop $name clk_b_m -master sg13g2_sdfrbpq_1 -d $previous \
        -at [list [expr {150 + 19 * $index}] 150]
    set previous $::case::flop_q($name)
}

# Place free flops across the right half
for {set index 0} {$index < 20} {incr index} {
    flop "acc_q\[$index\]\$_DFF_PN0_" clk_b_m -master sg13g2_sdfrbpq_1 \
        -at [list [expr {170 + 26 * ($index % 5)}] [expr {30 + 22 * ($index / 5)}]]
}

# Keep the synchronisers plain and dont-touch
flop sync_meta_q clk_b_m -master sg13g2_dfrbpq_1 -d rf_we -at {120 190}
flop sync_q clk_b_m -master sg13g2_dfrbpq_1 -d sync_meta_q_q -at {145 190}
dont_touch inst sync_meta_q
dont_touch inst sync_q
