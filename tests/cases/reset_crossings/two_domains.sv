// Two reset domains on one clock

module domain_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic open_sync,
  output logic clear_n
);

  logic first;
  logic released;
  logic held;

  // Sample the reset pin as data through three stages without a clear
  sg13g2_dfrbp_1 sync_ff0 (.CLK(clk), .RESET_B(1'b1), .D(rst_n),    .Q(first),    .Q_N());
  sg13g2_dfrbp_1 sync_ff1 (.CLK(clk), .RESET_B(1'b1), .D(first),    .Q(released), .Q_N());
  sg13g2_dfrbp_1 sync_ff2 (.CLK(clk), .RESET_B(1'b1), .D(released), .Q(held),     .Q_N());

  // Close the domain one edge ahead of its clear, and open it with it
  assign open_sync = (released & held) | test_mode;
  assign clear_n   = held | test_mode;

endmodule

module two_domains (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  input  logic write_a,
  input  logic write_b,
  input  logic data_in,
  output logic data_out
);

  logic a_open;
  logic a_clear_n;
  logic b_open;
  logic b_clear_n;
  logic a_q;
  logic b_q;

  domain_reset u_a_reset (.clk(clk), .rst_n(rst_a_n), .test_mode(test_mode), .open_sync(a_open), .clear_n(a_clear_n));
  domain_reset u_b_reset (.clk(clk), .rst_n(rst_b_n), .test_mode(test_mode), .open_sync(b_open), .clear_n(b_clear_n));

  // Take the other domain's register only while that domain is open
  always_ff @(posedge clk or negedge a_clear_n)
    if (!a_clear_n)
      a_q <= 1'b0;
    else if (write_a)
      a_q <= data_in ^ (b_q & b_open);

  always_ff @(posedge clk or negedge b_clear_n)
    if (!b_clear_n)
      b_q <= 1'b0;
    else if (write_b)
      b_q <= data_in ^ (a_q & a_open);

  assign data_out = a_q ^ b_q;

endmodule
