// Reset of one clock clearing a register of another

module cross_clock_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic a_sync1;
  logic a_sync2;
  logic a_sync3;
  logic a_q;
  logic b_q;

  // Sample the reset pin as data in the first clock
  always_ff @(posedge clk_a) begin
    a_sync1 <= rst_n;
    a_sync2 <= a_sync1;
    a_sync3 <= a_sync2;
  end

  always_ff @(posedge clk_a or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else
      a_q <= data_in;

  // Clear a register of the second clock from the first clock's reset
  always_ff @(posedge clk_b or negedge a_sync3)
    if (!a_sync3)
      b_q <= 1'b0;
    else
      b_q <= data_in;

  assign data_out = a_q ^ b_q;

endmodule
