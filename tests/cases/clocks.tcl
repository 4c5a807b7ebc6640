# Clock trees

design clocks -die {260 140}

input clk_a -at {0 70}
input clk_b -at {260 70}
input test_clk -at {130 140}
input test_mode -at {130 0}
input rst_n -at {0 20}
input scan_en -at {0 120}
input enable -at {0 100}
input scan_in -at {0 40}
output scan_out -at {260 40} -tie lo

# Build tree a from its mux
cell u_mux_a sg13g2_mux2_2 {A0 clk_a A1 test_clk S test_mode X clk_a_m} -at {20 70}
cell u_buf_a1 sg13g2_buf_1 {A clk_a_m X clk_a_b1} -at {30 70}
cell u_buf_a2 sg13g2_buf_1 {A clk_a_b1 X clk_a_b2} -at {36 70}
cell u_inv_a1 sg13g2_inv_1 {A clk_a_m Y clk_a_n1} -at {42 70}
cell u_inv_a2 sg13g2_inv_1 {A clk_a_n1 Y clk_a_n2} -at {46 70}
cell u_cg_a sg13g2_slgcp_1 {CLK clk_a_m GATE enable SCE test_mode GCLK gclk_a} -at {50 74}
cell u_inv_g sg13g2_inv_1 {A gclk_a Y gclk_a_n} -at {60 74}
cell u_cg_a2 sg13g2_slgcp_1 {CLK clk_a_n1 GATE enable SCE test_mode GCLK gclk_a2} -at {66 78}
cell u_buf_g2 sg13g2_buf_1 {A gclk_a2 X gclk_a2_b} -at {76 78}
cell u_cg_a3 sg13g2_slgcp_1 {CLK gclk_a GATE enable SCE test_mode GCLK gclk_a3} -at {80 74}

flop f_a0 clk_a_b2 -at {20 20}
flop f_a1 clk_a_n1 -at {45 20}
flop f_a2 clk_a_n2 -at {70 20}
flop f_a3 gclk_a -at {95 20}
flop f_a4 gclk_a_n -at {120 20}
flop f_a5 gclk_a2_b -at {145 20}
flop f_a6 gclk_a3 -at {170 20}

# Build tree b from its mux
cell u_mux_b sg13g2_mux2_2 {A0 clk_b A1 test_clk S test_mode X clk_b_m} -at {230 70}
flop f_b0 clk_b_m -at {200 20}

# Root at a port, directly and through an inverter
cell u_inv_p sg13g2_inv_1 {A clk_a Y clk_a_inv} -at {14 90}
flop f_p0 test_clk -at {20 110}
flop f_p1 clk_a_inv -at {45 110}

# Root at a divider flop and at a logic gate
flop u_div clk_a_m -master sg13g2_dfrbp_1 -d div_n -q div_clk -at {95 110}
cell u_div_inv sg13g2_inv_1 {A div_clk Y div_n} -at {115 110}
flop f_d0 div_clk -at {130 110}
cell u_and sg13g2_and2_1 {A clk_b B enable X clk_and} -at {220 100}
flop f_x0 clk_and -at {170 110}

# Root at inverting gates, as synthesis may build a clock mux, and at a gate
# whose inputs disagree
cell u_nand sg13g2_nand2_1 {A clk_b B enable Y clk_nand} -at {220 125}
flop f_n0 clk_nand -at {200 125}
cell u_aoi sg13g2_a21oi_1 {A1 clk_b A2 enable B1 rst_n Y clk_aoi} -at {230 120}
flop f_n1 clk_aoi -at {200 95}
cell u_nandb sg13g2_nand2b_1 {A_N clk_b B enable Y clk_nandb} -at {240 125}
flop f_n2 clk_nandb -at {170 125}
