// Synchroniser cleared by the reset pin

module async_stages (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;
  logic clear_n;
  logic data_q;

  // Assert the clear at once and release it through two stages
  sg13g2_dfrbp_1 sync_ff0 (.CLK(clk), .RESET_B(rst_n), .D(1'b1), .Q(meta),    .Q_N());
  sg13g2_dfrbp_1 sync_ff1 (.CLK(clk), .RESET_B(rst_n), .D(meta), .Q(clear_n), .Q_N());

  always_ff @(posedge clk or negedge clear_n)
    if (!clear_n)
      data_q <= 1'b0;
    else
      data_q <= data_in;

  assign data_out = data_q ^ data_in;

endmodule
