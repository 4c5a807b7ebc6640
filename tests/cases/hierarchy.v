// Scan flops in module instances

module lane (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire m;
  sg13g2_sdfrbp_1 r0 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(m));
  sg13g2_sdfrbp_1 r1 (.CLK(clk), .D(m), .RESET_B(rst_n), .Q(q));
endmodule

module hierarchy (clk, rst_n, scan_en, scan_in, scan_out, din, dout);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input din;
  output scan_out;
  output dout;
  wire t0_q;
  wire a_q;
  wire b_q;
  sg13g2_sdfrbp_1 t0 (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(t0_q));
  lane u_a (.clk(clk), .rst_n(rst_n), .d(t0_q), .q(a_q));
  lane u_b (.clk(clk), .rst_n(rst_n), .d(a_q), .q(b_q));
  sg13g2_sdfrbp_1 t1 (.CLK(clk), .D(b_q), .RESET_B(rst_n), .Q(dout));
  sg13g2_tielo u_tie (.L_LO(scan_out));
endmodule
