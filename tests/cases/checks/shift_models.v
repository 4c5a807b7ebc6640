// Shift model case
module shift_models (clk_a,
    clk_b,
    test_clk,
    test_mode,
    scan_en,
    rst_n,
    en,
    din,
    scan_in,
    scan_out,
    dout);
 input clk_a;
 input clk_b;
 input test_clk;
 input test_mode;
 input scan_en;
 input rst_n;
 input en;
 input [3:0] din;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [3:0] dout;

 wire clk_tree_a;
 wire clk_leaf_a;
 wire clk_leaf_a_n;
 wire clk_tree_b;
 wire clk_tree_b_n;
 wire clk_gated;
 wire rst_q;
 wire tie_0;
 wire tie_1;
 wire a1_q;
 wire a2_q;
 wire b1_q;
 wire lockup0_q;
 wire r1_q;
 wire lockup1_q;
 wire f1_q;
 wire f3_q;
 wire r3_q;
 wire r5_q;
 wire g1_q;
 wire g2_q;
 wire d_a2;
 wire d_b1;
 wire d_f1;
 wire d_r3;
 wire d_g2;
 wire [63:0] mem_q;

 // Clock trees, both driven by test_clk in test mode
 sg13g2_mux2_1 u_mux_a (.A0(clk_a),
    .A1(test_clk),
    .S(test_mode),
    .X(clk_tree_a));
 sg13g2_buf_1 u_buf_a (.A(clk_tree_a),
    .X(clk_leaf_a));
 sg13g2_inv_1 u_inv_a (.A(clk_leaf_a),
    .Y(clk_leaf_a_n));
 sg13g2_mux2_1 u_mux_b (.A0(clk_b),
    .A1(test_clk),
    .S(test_mode),
    .X(clk_tree_b));
 sg13g2_inv_1 u_inv_b (.A(clk_tree_b),
    .Y(clk_tree_b_n));
 sg13g2_slgcp_1 u_cg (.GATE(en),
    .SCE(test_mode),
    .CLK(clk_leaf_a),
    .GCLK(clk_gated));

 // Reset held off in test mode
 sg13g2_or2_1 u_rst (.A(rst_n),
    .B(test_mode),
    .X(rst_q));
 sg13g2_tiehi u_tie_0 (.L_HI(tie_0));
 sg13g2_tiehi u_tie_1 (.L_HI(tie_1));

 // Functional logic
 sg13g2_nand2_1 u_fn_a2 (.A(a1_q),
    .B(din[0]),
    .Y(d_a2));
 sg13g2_xor2_1 u_fn_b1 (.A(a2_q),
    .B(din[1]),
    .X(d_b1));
 sg13g2_nor2_1 u_fn_f1 (.A(r1_q),
    .B(din[2]),
    .Y(d_f1));
 sg13g2_xor2_1 u_fn_r3 (.A(f3_q),
    .B(en),
    .X(d_r3));
 sg13g2_and2_1 u_fn_g2 (.A(g1_q),
    .B(mem_q[5]),
    .X(d_g2));
 RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(clk_leaf_a),
    .A_MEN(test_mode),
    .A_WEN(en),
    .A_REN(din[3]),
    .A_ADDR({din[1], din[0], din[3], din[2], r3_q, a2_q}),
    .A_DIN({g1_q, f1_q, din[2], b1_q, g1_q, f1_q, din[2], b1_q, g1_q, f1_q,
      din[2], b1_q, g1_q, f1_q, din[2], b1_q, g1_q, f1_q, din[2], b1_q,
      g1_q, f1_q, din[2], b1_q, g1_q, f1_q, din[2], b1_q, g1_q, f1_q,
      din[2], b1_q, g1_q, f1_q, din[2], b1_q, g1_q, f1_q, din[2], b1_q,
      g1_q, f1_q, din[2], b1_q, g1_q, f1_q, din[2], b1_q, g1_q, f1_q,
      din[2], b1_q, g1_q, f1_q, din[2], b1_q, g1_q, f1_q, din[2], b1_q,
      g1_q, f1_q, din[2], b1_q}),
    .A_DLY(tie_0),
    .A_DOUT(mem_q),
    .A_BM({din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0],
      din[0], din[0], din[0], din[0], din[0], din[0], din[0], din[0]}),
    .A_BIST_CLK(clk_a),
    .A_BIST_EN(din[1]),
    .A_BIST_MEN(din[2]),
    .A_BIST_WEN(din[0]),
    .A_BIST_REN(din[3]),
    .A_BIST_ADDR({din[3], din[2], din[1], din[0], din[3], din[2]}),
    .A_BIST_DIN({din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0],
      din[3], din[2], din[1], din[0], din[3], din[2], din[1], din[0]}),
    .A_BIST_BM({din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1],
      din[1], din[1], din[1], din[1], din[1], din[1], din[1], din[1]}));
 sg13g2_inv_1 u_out_0 (.A(b1_q),
    .Y(dout[0]));
 sg13g2_inv_1 u_out_1 (.A(f1_q),
    .Y(dout[1]));
 sg13g2_inv_1 u_out_2 (.A(r3_q),
    .Y(dout[2]));
 sg13g2_inv_1 u_out_3 (.A(g2_q),
    .Y(dout[3]));

 // Chain 0, rising to rising across the trees through a lockup latch
 sg13g2_sdfrbp_1 a1 (.CLK(clk_leaf_a),
    .D(din[0]),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(a1_q),
    .Q_N());
 sg13g2_sdfrbp_1 a2 (.CLK(clk_leaf_a),
    .D(d_a2),
    .SCD(a1_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(a2_q),
    .Q_N());
 sg13g2_dllrq_1 u_lockup_0 (.D(a2_q),
    .GATE_N(clk_leaf_a),
    .RESET_B(tie_0),
    .Q(lockup0_q));
 sg13g2_sdfrbpq_1 b1 (.CLK(clk_tree_b),
    .D(d_b1),
    .SCD(lockup0_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(b1_q));
 sg13g2_sdfrbp_1 b2 (.CLK(clk_tree_b),
    .D(b1_q),
    .SCD(b1_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(scan_out[0]),
    .Q_N());

 // Chain 1, rising to falling in one tree through a lockup latch
 sg13g2_sdfrbp_1 r1 (.CLK(clk_leaf_a),
    .D(din[1]),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(r1_q),
    .Q_N());
 sg13g2_dllrq_1 u_lockup_1 (.D(r1_q),
    .GATE_N(clk_leaf_a),
    .RESET_B(tie_1),
    .Q(lockup1_q));
 sg13g2_sdfrbp_1 f1 (.CLK(clk_leaf_a_n),
    .D(d_f1),
    .SCD(lockup1_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(f1_q),
    .Q_N());
 sg13g2_sdfbbp_1 f2 (.CLK(clk_leaf_a_n),
    .D(f1_q),
    .SCD(f1_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .SET_B(tie_1),
    .Q(scan_out[1]),
    .Q_N());

 // Chain 2, falling to rising in one tree with no latch
 sg13g2_sdfrbp_1 f3 (.CLK(clk_tree_b_n),
    .D(din[2]),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(f3_q),
    .Q_N());
 sg13g2_sdfrbp_1 r3 (.CLK(clk_tree_b),
    .D(d_r3),
    .SCD(f3_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(r3_q),
    .Q_N());
 sg13g2_sdfrbp_2 \u_core.status_q[0]$_DFF_PN0_  (.CLK(clk_tree_b),
    .D(r3_q),
    .SCD(r3_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(scan_out[2]),
    .Q_N());

 // Chain 3, through a clock gate with test enable
 sg13g2_sdfrbp_1 r5 (.CLK(clk_leaf_a),
    .D(din[3]),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(r5_q),
    .Q_N());
 sg13g2_sdfrbp_1 g1 (.CLK(clk_gated),
    .D(r5_q),
    .SCD(r5_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(g1_q),
    .Q_N());
 sg13g2_sdfrbp_1 g2 (.CLK(clk_gated),
    .D(d_g2),
    .SCD(g1_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(g2_q),
    .Q_N());
 sg13g2_sdfrbpq_2 g3 (.CLK(clk_gated),
    .D(g1_q),
    .SCD(g2_q),
    .SCE(scan_en),
    .RESET_B(rst_q),
    .Q(scan_out[3]));
endmodule
