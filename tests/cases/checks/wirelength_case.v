// Scan wirelength case
module wirelength_case (clk_a, clk_b, rst_n, scan_en, scan_in, scan_out,
  din, dout);
  input clk_a;
  input clk_b;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input [3:0] din;
  output [3:0] dout;

  wire q1;
  wire q2;
  wire q3;
  wire dly_out;
  wire lockup_out;
  wire share_out;
  wire tie_hi;

  // Chain: scan_in, f1, delay cell, f2, lockup latch, f3, shared buffer, f4, scan_out
  sg13g2_sdfrbp_1 f1 (.CLK(clk_a), .D(din[0]), .SCD(scan_in), .SCE(scan_en),
    .RESET_B(rst_n), .Q(q1), .Q_N());
  sg13g2_dlygate4sd1_1 u_dly (.A(q1), .X(dly_out));
  sg13g2_sdfrbp_1 f2 (.CLK(clk_a), .D(din[1]), .SCD(dly_out), .SCE(scan_en),
    .RESET_B(rst_n), .Q(q2), .Q_N());
  sg13g2_tiehi u_tie (.L_HI(tie_hi));
  sg13g2_dllrq_1 u_lockup (.D(q2), .GATE_N(clk_a), .RESET_B(tie_hi),
    .Q(lockup_out));
  sg13g2_sdfrbp_1 f3 (.CLK(clk_b), .D(din[2]), .SCD(lockup_out), .SCE(scan_en),
    .RESET_B(rst_n), .Q(q3), .Q_N());
  sg13g2_buf_1 u_share (.A(q3), .X(share_out));
  sg13g2_sdfrbp_1 f4 (.CLK(clk_b), .D(din[3]), .SCD(share_out), .SCE(scan_en),
    .RESET_B(rst_n), .Q(scan_out), .Q_N());

  // Functional loads
  sg13g2_inv_1 u_load1 (.A(q1), .Y(dout[0]));
  sg13g2_inv_1 u_load2 (.A(q2), .Y(dout[1]));
  sg13g2_inv_1 u_load3 (.A(share_out), .Y(dout[2]));
  sg13g2_inv_1 u_load4 (.A(scan_out), .Y(dout[3]));
endmodule
