// Data register without a clear read in its own domain

module local_data (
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
  logic local_q;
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

  // Hold a word of domain 1 without a clear, read only by domain 1
  always_ff @(posedge clk_a)
    if (write_a)
      local_q <= a_q ^ data_in;

  always_ff @(posedge clk_a or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else
      a_q <= local_q;

  always_ff @(posedge clk_b or negedge b_sync3)
    if (!b_sync3)
      b_q <= 1'b0;
    else
      b_q <= data_in;

  assign data_out = a_q ^ b_q;

endmodule
