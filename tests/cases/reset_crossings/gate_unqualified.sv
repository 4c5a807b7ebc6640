// Clock gate of domain 2 opened by a register of domain 1

module gate_unqualified (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic scan_en,
  input  logic write_a,
  input  logic write_b,
  input  logic data_in,
  output logic data_out
);

  logic a_sync1;
  logic a_sync2;
  logic a_sync3;
  logic b_sync1;
  logic b_sync2;
  logic b_sync3;
  logic gated_clk;
  logic a_q;
  logic b_q;

  // Sample each reset pin as data through three stages
  always_ff @(posedge clk) begin
    a_sync1 <= rst_a_n;
    a_sync2 <= a_sync1;
    a_sync3 <= a_sync2;
    b_sync1 <= rst_b_n;
    b_sync2 <= b_sync1;
    b_sync3 <= b_sync2;
  end

  always_ff @(posedge clk or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else if (write_a)
      a_q <= data_in;

  // Clock domain 2's register from domain 1's register
  sg13g2_slgcp_1 u_gate (.GATE(a_q & write_b), .SCE(scan_en), .CLK(clk), .GCLK(gated_clk));

  always_ff @(posedge gated_clk or negedge b_sync3)
    if (!b_sync3)
      b_q <= 1'b0;
    else
      b_q <= data_in;

  assign data_out = a_q ^ b_q;

endmodule
