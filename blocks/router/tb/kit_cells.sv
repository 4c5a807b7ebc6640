// Simulation models of the kit cells used in the RTL

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic D,
  input  logic RESET_B,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

  assign Q_N = ~Q;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_inv_1 (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
