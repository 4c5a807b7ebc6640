// Lockup latch with blocking update
// A flop clocked on the opening edge sees the new output of this model, so a
// chain that relies on the latch for its extra half period shifts one short.
module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output reg Q);
  always @*
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
endmodule
