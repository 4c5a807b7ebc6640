// Clear pin driven from an input port

module port_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic arst_n,
  input  logic data_in,
  output logic data_out
);

  logic a_sync1;
  logic a_sync2;
  logic a_sync3;
  logic a_q;
  logic port_q;

  // Sample the domain's reset pin as data through three stages
  always_ff @(posedge clk) begin
    a_sync1 <= rst_n;
    a_sync2 <= a_sync1;
    a_sync3 <= a_sync2;
  end

  always_ff @(posedge clk or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else
      a_q <= data_in;

  // Clear a register straight from the other pin
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n)
      port_q <= 1'b0;
    else
      port_q <= data_in;

  assign data_out = a_q ^ port_q;

endmodule
