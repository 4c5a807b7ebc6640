// Router bench, reduced configuration

`timescale 1ns/1ps

module router_small_tb;

  localparam int NUM_VC        = 2;
  localparam int FLIT_WIDTH    = 16;
  localparam int WORD_WIDTH    = 8;
  localparam int COORD_WIDTH   = 2;
  localparam int LEN_WIDTH     = 3;
  localparam int BUF_DEPTH     = 4;
  localparam int NI_FIFO_DEPTH = 8;
  localparam int NUM_CHAINS    = 4;

  `include "router_ports.svh"

  mesh_router #(
    .NUM_VC        (NUM_VC),
    .FLIT_WIDTH    (FLIT_WIDTH),
    .WORD_WIDTH    (WORD_WIDTH),
    .COORD_WIDTH   (COORD_WIDTH),
    .LEN_WIDTH     (LEN_WIDTH),
    .USE_SRAM      (1'b0),
    .BUF_DEPTH     (BUF_DEPTH),
    .NI_FIFO_DEPTH (NI_FIFO_DEPTH),
    .NUM_CHAINS    (NUM_CHAINS)
  ) dut (.*);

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
