// Word without a clear read by the other clock

module fifo_word #(
  parameter bit QUALIFIED = 1'b1
) (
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
  logic a_open;
  logic a_q;
  logic word_q;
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

  // Close domain 1 one edge ahead of its clear
  assign a_open = a_sync2 & a_sync3;

  always_ff @(posedge clk_a or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else
      a_q <= data_in;

  // Write the word from domain 1, through the qualifier when asked
  always_ff @(posedge clk_a)
    if (write_a)
      word_q <= QUALIFIED ? a_q & a_open : a_q;

  // Read the word in the other clock
  always_ff @(posedge clk_b or negedge b_sync3)
    if (!b_sync3)
      b_q <= 1'b0;
    else
      b_q <= word_q;

  assign data_out = a_q ^ b_q;

endmodule
