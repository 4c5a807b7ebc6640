// Reset synchroniser with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sync_cell u_sync (.clk(clk), .rst_n(rst_n), .d(1'b1), .q(released));

  // Hold the reset released in test mode so that a reset pin cannot disturb shifting
  assign rst_sync_n = released | test_mode;

endmodule
