// Reset synchroniser with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic open_sync,
  output logic rst_sync_n
);

  logic released;
  logic held;

  // Sample the reset as data, so that it enters and leaves the domain on a clock edge.
  // The synchronisers have no clear of their own and settle within three edges of power-up.
  sync_cell u_sync (.clk(clk), .rst_n(1'b1), .d(rst_n), .q(released));

  sg13g2_dfrbp_1 sync_ff2 (.CLK(clk), .RESET_B(1'b1), .D(released), .Q(held), .Q_N());

  // Close the domain's ports and crossings one edge ahead of its clear, and open them with it
  assign open_sync  = (released & held) | test_mode;
  assign rst_sync_n = held | test_mode;

endmodule
