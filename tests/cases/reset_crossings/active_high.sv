// Active-high reset with a set, read by an active-low domain

module active_high #(
  parameter bit QUALIFIED = 1'b1
) (
  input  logic clk,
  input  logic rst_a,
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
  logic a_open;
  logic a_q;
  logic b_q;

  // Sample each reset pin as data through three stages
  always_ff @(posedge clk) begin
    a_sync1 <= rst_a;
    a_sync2 <= a_sync1;
    a_sync3 <= a_sync2;
    b_sync1 <= rst_b_n;
    b_sync2 <= b_sync1;
    b_sync3 <= b_sync2;
  end

  // Close domain 1 one edge ahead of its set
  assign a_open = ~a_sync2 & ~a_sync3;

  always_ff @(posedge clk or posedge a_sync3)
    if (a_sync3)
      a_q <= 1'b1;
    else if (write_a)
      a_q <= data_in;

  // Read domain 1 into domain 2, through the qualifier when asked
  always_ff @(posedge clk or negedge b_sync3)
    if (!b_sync3)
      b_q <= 1'b0;
    else
      b_q <= QUALIFIED ? a_q & a_open : a_q;

  assign data_out = a_q ^ b_q;

endmodule
