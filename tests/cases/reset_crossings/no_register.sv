// Logic with no register

module no_register (
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  assign data_out = data_in & rst_n;

endmodule
