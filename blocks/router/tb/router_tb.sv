// Router bench, full-size configuration

`timescale 1ns/1ps

module router_tb;

  localparam int NUM_VC      = 2;
  localparam int FLIT_WIDTH  = 128;
  localparam int WORD_WIDTH  = 32;
  localparam int COORD_WIDTH = 4;
  localparam int LEN_WIDTH   = 4;
  localparam int BUF_DEPTH   = 64;
  localparam int NUM_CHAINS  = 16;

  `include "router_ports.svh"

  mesh_router dut (.*);

  router_harness #(
    .NUM_VC      (NUM_VC),
    .FLIT_WIDTH  (FLIT_WIDTH),
    .WORD_WIDTH  (WORD_WIDTH),
    .COORD_WIDTH (COORD_WIDTH),
    .LEN_WIDTH   (LEN_WIDTH),
    .BUF_DEPTH   (BUF_DEPTH),
    .NUM_CHAINS  (NUM_CHAINS)
  ) harness (.*);

endmodule
