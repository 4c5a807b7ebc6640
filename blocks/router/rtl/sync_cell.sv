// Two-stage synchroniser

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Both stages are kit flops so that the flow can mark them dont-touch and keep them out of scan
  sg13g2_dfrbp_1 sync_ff0 (.CLK(clk), .RESET_B(rst_n), .D(d),    .Q(meta), .Q_N());
  sg13g2_dfrbp_1 sync_ff1 (.CLK(clk), .RESET_B(rst_n), .D(meta), .Q(q),    .Q_N());

endmodule
