// Register with a missing semicolon

module syntax_error (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Leave the statement unterminated
  always_ff @(posedge clk)
    data_out <= data_in

endmodule
