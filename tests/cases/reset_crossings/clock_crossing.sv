// Register of another clock reading domain 1

module clock_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic write_a,
  input  logic data_in,
  output logic data_out
);

  logic a_sync1;
  logic a_sync2;
  logic a_sync3;
  logic b_sync1;
  logic b_sync2;
  logic b_sync3;
  logic a_q;
  logic b_q;

  // Sample each reset pin as data in its own clock
  always_ff @(posedge clk_a) begin
    a_sync1 <= rst_a_n;
    a_sync2 <= a_sync1;
    a_sync3 <= a_sync2;
  end

  always_ff @(posedge clk_b) begin
    b_sync1 <= rst_b_n;
    b_sync2 <= b_sync1;
    b_sync3 <= b_sync2;
  end

  always_ff @(posedge clk_a or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else if (write_a)
      a_q <= data_in;

  // Read domain 1's register in the second clock, which the crossing check judges
  always_ff @(posedge clk_b or negedge b_sync3)
    if (!b_sync3)
      b_q <= 1'b0;
    else
      b_q <= a_q;

  assign data_out = a_q ^ b_q;

endmodule
