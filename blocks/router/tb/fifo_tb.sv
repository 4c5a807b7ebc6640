// Crossing FIFO bench

`timescale 1ns/1ps

module fifo_tb;

  localparam int WIDTH   = 16;
  localparam int DEPTH   = 8;
  localparam int ADDR_W  = $clog2(DEPTH);
  localparam int PACKETS = 3000;

  logic             write_clk = 1'b0;
  logic             read_clk  = 1'b0;
  logic             write_rst_n;
  logic             read_rst_n;
  logic             write_open;
  logic             write;
  logic             write_commit;
  logic [WIDTH-1:0] write_data;
  logic [ADDR_W:0]  write_free;
  logic             read;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;

  real write_period = 5.0;
  real read_period  = 7.3;
  int  seed         = 1;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .write_clk, .write_rst_n, .write_open, .scan_en(1'b0), .write, .write_commit, .write_data,
    .write_free, .read_clk, .read_rst_n, .read, .read_valid, .read_data
  );

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    $finish;
  endtask

  // Packet records: length and whether the writer committed it
  int  length   [PACKETS];
  bit  committed[PACKETS];
  bit  aborted  [PACKETS];
  int  written;
  int  received;
  int  aborts;

  // Writer: packets of 1 to 4 flits, each flit {packet, index}, with aborts
  int  packet;
  int  index;
  int  closed_cycles;

  always @(posedge write_clk) begin
    if (write && write_open) begin
      index++;
      if (write_commit) begin
        committed[packet] = 1'b1;
        packet++;
        index = 0;
        written++;
      end
    end
    if (!write_open && index > 0) begin
      aborted[packet] = 1'b1;
      packet++;
      index = 0;
    end
    if (closed_cycles > 0) begin
      closed_cycles--;
      write_open <= closed_cycles > 0 ? 1'b0 : 1'b1;
    end else if ($urandom % 200 == 0 && index > 0) begin
      closed_cycles = 1 + $urandom % 3;
      write_open   <= 1'b0;
      aborts++;
    end
    write <= 1'b0;
    if (packet < PACKETS && (write_free > (write && write_open ? 1 : 0)) && $urandom % 3 != 0) begin
      if (index == 0)
        length[packet] = 1 + $urandom % 4;
      write        <= 1'b1;
      write_commit <= index == length[packet] - 1;
      write_data   <= WIDTH'(packet * 4 + index);
    end
  end

  // Reader: whole committed packets in order, never an aborted one
  int expect_packet;
  int expect_index;

  always @(posedge read_clk) begin
    if (read && read_valid) begin
      int got_packet;
      int got_index;
      got_packet = int'(read_data) / 4;
      got_index  = int'(read_data) % 4;
      while (expect_packet < PACKETS && aborted[expect_packet])
        expect_packet++;
      if (got_packet != expect_packet || got_index != expect_index)
        fail($sformatf("read packet %0d flit %0d, expected packet %0d flit %0d",
                       got_packet, got_index, expect_packet, expect_index));
      if (!committed[expect_packet])
        fail($sformatf("read packet %0d before it was committed", expect_packet));
      expect_index++;
      if (expect_index == length[expect_packet]) begin
        expect_index = 0;
        expect_packet++;
        received++;
      end
    end
    read <= $urandom % 4 != 0;
  end

  // Each synchronised pointer changes by one bit a cycle
  logic [ADDR_W:0] commit_gray_last;
  logic [ADDR_W:0] read_gray_last;

  always @(posedge write_clk) begin
    if (write_rst_n && $countones(dut.commit_gray_q ^ commit_gray_last) > 1)
      fail($sformatf("published Gray pointer changed %b to %b", commit_gray_last, dut.commit_gray_q));
    commit_gray_last = dut.commit_gray_q;
  end

  always @(posedge read_clk) begin
    if (read_rst_n && $countones(dut.read_gray_q ^ read_gray_last) > 1)
      fail($sformatf("read Gray pointer changed %b to %b", read_gray_last, dut.read_gray_q));
    read_gray_last = dut.read_gray_q;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("write_period_ns=%f", write_period));
    void'($value$plusargs("read_period_ns=%f", read_period));
    void'($urandom(seed));
    $display("fifo bench: seed %0d, write clock %0.2f ns, read clock %0.2f ns", seed, write_period, read_period);
    fork
      forever #(write_period / 2.0) write_clk = ~write_clk;
      begin
        #(read_period / 3.0);
        forever #(read_period / 2.0) read_clk = ~read_clk;
      end
    join_none

    // Reset both halves, then stream packets
    write_rst_n = 1'b0;
    read_rst_n  = 1'b0;
    write_open  = 1'b0;
    write       = 1'b0;
    read        = 1'b0;
    repeat (4) @(posedge read_clk);
    @(negedge read_clk);
    read_rst_n = 1'b1;
    repeat (4) @(posedge write_clk);
    @(negedge write_clk);
    write_rst_n = 1'b1;
    write_open  = 1'b1;
    wait (packet == PACKETS);
    repeat (20 * DEPTH) @(posedge read_clk);
    if (received != written)
      fail($sformatf("%0d packets committed, %0d read", written, received));
    $display("%0d packets read whole, %0d aborted", received, aborts);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(1.0e6);
    fail("watchdog");
  end

endmodule
