// SRAM outputs with distant loads

module post_global_route_sram (clk, rst_n);
  input clk;
  input rst_n;
  wire [63:0] dout;
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_CLK(clk), .A_DOUT(dout));
  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(dout[0]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 r17 (.CLK(clk), .D(dout[17]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 r19 (.CLK(clk), .D(dout[19]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 r32 (.CLK(clk), .D(dout[32]), .RESET_B(rst_n));
endmodule
