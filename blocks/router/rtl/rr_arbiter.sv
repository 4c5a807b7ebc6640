// Round-robin arbiter

module rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask_q;
  logic [N-1:0] masked;

  // Pick the lowest request above the last winner, else the lowest request
  assign masked = request & mask_q;
  assign grant  = (|masked) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  // Move priority past the winner
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mask_q <= '1;
    else if (advance && |request)
      mask_q <= ~(grant | (grant - 1'b1));

endmodule
