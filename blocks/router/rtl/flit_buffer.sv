// Input buffer storage

module flit_buffer #(
  parameter  int WIDTH    = 128,
  parameter  int DEPTH    = 64,
  parameter  bit USE_SRAM = 1'b1,
  localparam int ADDR_W   = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]  read_data
);

  if (USE_SRAM) begin : g_sram
    localparam int MACROS = (WIDTH + 63) / 64;

    logic [MACROS*64-1:0] din;
    logic [MACROS*64-1:0] dout;
    logic [5:0]           addr;

    // A write takes the port, so the caller issues a read only in a cycle without one
    assign din       = (MACROS * 64)'(write_data);
    assign addr      = write ? 6'(write_addr) : 6'(read_addr);
    assign read_data = dout[WIDTH-1:0];

    // Place the macros side by side, each holding 64 bits of every word
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (write | read),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (din[m*64 +: 64]),
        .A_DLY       (1'b1),
        .A_DOUT      (dout[m*64 +: 64]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
      );
    end
  end else begin : g_flops
    logic [DEPTH-1:0][WIDTH-1:0] mem_q;
    logic [WIDTH-1:0]            read_q;

    // Register the read as the macro does
    always_ff @(posedge clk)
      if (write)
        mem_q[write_addr] <= write_data;

    always_ff @(posedge clk)
      if (read)
        read_q <= mem_q[read_addr];

    assign read_data = read_q;
  end

endmodule
