// Clock gate opened by its own reset domain

module gate_own_reset (
  input  logic clk,
  input  logic rst_a_n,
  input  logic scan_en,
  input  logic write_a,
  input  logic data_in,
  output logic data_out
);

  logic a_sync1;
  logic a_sync2;
  logic a_sync3;
  logic gated_clk;
  logic a_q;
  logic held_q;
  logic shown_q;

  // Sample the reset pin as data through three stages
  always_ff @(posedge clk) begin
    a_sync1 <= rst_a_n;
    a_sync2 <= a_sync1;
    a_sync3 <= a_sync2;
  end

  always_ff @(posedge clk or negedge a_sync3)
    if (!a_sync3)
      a_q <= 1'b0;
    else if (write_a)
      a_q <= data_in;

  // Gate behind a register of the same domain, clocking a cleared register and a data register
  sg13g2_slgcp_1 u_gate (.GATE(a_q), .SCE(scan_en), .CLK(clk), .GCLK(gated_clk));

  always_ff @(posedge gated_clk)
    held_q <= data_in;

  always_ff @(posedge gated_clk or negedge a_sync3)
    if (!a_sync3)
      shown_q <= 1'b0;
    else
      shown_q <= held_q;

  assign data_out = shown_q;

endmodule
