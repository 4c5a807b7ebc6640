// Packet-commit asynchronous FIFO

module async_fifo #(
  parameter  int WIDTH  = 32,
  parameter  int DEPTH  = 8,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_open,
  input  logic             scan_en,
  input  logic             write,
  input  logic             write_commit,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR_W:0]  write_free,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] value);
    logic [ADDR_W:0] result;
    result[ADDR_W] = value[ADDR_W];
    for (int b = ADDR_W - 1; b >= 0; b--)
      result[b] = result[b+1] ^ value[b];
    return result;
  endfunction

  logic [ADDR_W:0] target_q;
  logic [ADDR_W:0] commit_q;
  logic [ADDR_W:0] commit_gray_q;
  logic [ADDR_W:0] offset_q;
  logic [ADDR_W:0] work;
  logic [ADDR_W:0] read_gray_sync;
  logic [ADDR_W:0] read_bin_q;
  logic [ADDR_W:0] read_gray_q;
  logic [ADDR_W:0] write_gray_sync;
  logic [DEPTH-1:0][WIDTH-1:0] words;
  logic            write_enable;

  // Track uncommitted words as an offset from the committed pointer.
  // A closing writer clears only the offset, so that it drops a partial packet
  // without moving the pointer that the reader sees. The writer's reset acts
  // here only through write_open, which falls on a write clock edge a cycle
  // ahead of that reset, so the pointers and the entry gates never see it.
  assign write_enable = write && write_open;
  assign work         = target_q + offset_q;
  assign write_free   = (ADDR_W + 1)'(DEPTH) - (work - from_gray(read_gray_sync));

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n)
      offset_q <= '0;
    else if (!write_open || (write && write_commit))
      offset_q <= '0;
    else if (write)
      offset_q <= offset_q + 1'b1;

  // Commit each packet with its tail flit
  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n)
      target_q <= '0;
    else if (write_enable && write_commit)
      target_q <= work + 1'b1;

  // Publish committed entries one a cycle. A commit moves the pointer by a
  // whole packet, and the Gray pointer that the reader synchronises may
  // change only one bit at a time.
  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      commit_q      <= '0;
      commit_gray_q <= '0;
    end else if (commit_q != target_q) begin
      commit_q      <= commit_q + 1'b1;
      commit_gray_q <= to_gray(commit_q + 1'b1);
    end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    sg13g2_slgcp_1 u_entry_cg (
      .GATE (write_enable && work[ADDR_W-1:0] == ADDR_W'(i)),
      .SCE  (scan_en),
      .CLK  (write_clk),
      .GCLK (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word_q <= write_data;

    assign words[i] = word_q;
  end

  // Carry each pointer across
  for (genvar b = 0; b <= ADDR_W; b++) begin : g_sync
    sync_cell u_write_sync (.clk(read_clk),  .rst_n(read_rst_n),  .d(commit_gray_q[b]), .q(write_gray_sync[b]));
    sync_cell u_read_sync  (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray_q[b]),   .q(read_gray_sync[b]));
  end

  // Read side
  assign read_valid = read_gray_q != write_gray_sync;
  assign read_data  = words[read_bin_q[ADDR_W-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (read && read_valid) begin
      read_bin_q  <= read_bin_q + 1'b1;
      read_gray_q <= to_gray(read_bin_q + 1'b1);
    end

endmodule
