// Network interface

module network_interface #(
  parameter  int NUM_VC      = 2,
  parameter  int FLIT_WIDTH  = 128,
  parameter  int WORD_WIDTH  = 32,
  parameter  int COORD_WIDTH = 4,
  parameter  int LEN_WIDTH   = 4,
  parameter  int FIFO_DEPTH  = 8,
  localparam int VC_W        = (NUM_VC > 1) ? $clog2(NUM_VC) : 1,
  localparam int FREE_W      = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                   scan_en,
  input  logic [COORD_WIDTH-1:0] node_x,
  input  logic [COORD_WIDTH-1:0] node_y,

  // Router side
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   router_open,
  input  logic                   ni_side_rst_n,
  input  logic                   ni_side_open,
  input  logic                   inject_read,
  output logic                   inject_valid,
  output logic [VC_W-1:0]        inject_vc,
  output logic                   inject_head,
  output logic                   inject_tail,
  output logic [FLIT_WIDTH-1:0]  inject_data,
  input  logic                   eject_write,
  input  logic                   eject_head,
  input  logic                   eject_tail,
  input  logic [FLIT_WIDTH-1:0]  eject_data,
  output logic [FREE_W-1:0]      eject_free,

  // Interface side
  input  logic                   ni_clk,
  input  logic                   ni_rst_n,
  input  logic                   ni_open,
  input  logic                   router_side_rst_n,
  input  logic                   router_side_open,
  input  logic                   tx_valid,
  output logic                   tx_ready,
  input  logic [WORD_WIDTH-1:0]  tx_data,
  input  logic [LEN_WIDTH-1:0]   tx_len,
  input  logic [COORD_WIDTH-1:0] tx_dest_x,
  input  logic [COORD_WIDTH-1:0] tx_dest_y,
  input  logic [VC_W-1:0]        tx_vc,
  output logic                   rx_valid,
  input  logic                   rx_ready,
  output logic [WORD_WIDTH-1:0]  rx_data,
  output logic                   rx_last,
  output logic [COORD_WIDTH-1:0] rx_src_x,
  output logic [COORD_WIDTH-1:0] rx_src_y
);

  localparam int LANES  = FLIT_WIDTH / WORD_WIDTH;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // Injection crossing, reset with the router side that reads it
  logic                          inject_write;
  logic                          inject_commit;
  logic [VC_W+FLIT_WIDTH+1:0]    inject_write_data;
  logic [FREE_W-1:0]             inject_free;
  logic [VC_W+FLIT_WIDTH+1:0]    inject_read_data;

  async_fifo #(
    .WIDTH (VC_W + FLIT_WIDTH + 2),
    .DEPTH (FIFO_DEPTH)
  ) u_inject_fifo (
    .write_clk     (ni_clk),
    .write_rst_n   (router_side_rst_n),
    .write_open    (ni_open && router_side_open),
    .scan_en       (scan_en),
    .write         (inject_write),
    .write_commit  (inject_commit),
    .write_data    (inject_write_data),
    .write_free    (inject_free),
    .read_clk      (clk),
    .read_rst_n    (rst_n),
    .read          (inject_read),
    .read_valid    (inject_valid),
    .read_data     (inject_read_data)
  );

  assign {inject_vc, inject_head, inject_tail, inject_data} = inject_read_data;

  // Ejection crossing, reset with the interface side that reads it
  logic                    eject_valid;
  logic                    eject_read;
  logic [FLIT_WIDTH:0]     eject_read_data;
  logic                    flit_head;
  logic [FLIT_WIDTH-1:0]   flit_data;

  // The tail mark only commits the packet, so it is not stored
  async_fifo #(
    .WIDTH (FLIT_WIDTH + 1),
    .DEPTH (FIFO_DEPTH)
  ) u_eject_fifo (
    .write_clk     (clk),
    .write_rst_n   (ni_side_rst_n),
    .write_open    (router_open && ni_side_open),
    .scan_en       (scan_en),
    .write         (eject_write),
    .write_commit  (eject_tail),
    .write_data    ({eject_head, eject_data}),
    .write_free    (eject_free),
    .read_clk      (ni_clk),
    .read_rst_n    (ni_rst_n),
    .read          (eject_read),
    .read_valid    (eject_valid),
    .read_data     (eject_read_data)
  );

  assign {flit_head, flit_data} = eject_read_data;

  // Packetiser state
  logic                   in_message_q;
  logic                   discard_q;
  logic [LEN_WIDTH-1:0]   words_left_q;
  logic [LANE_W-1:0]      lane_q;
  logic                   pending_q;
  logic                   pending_tail_q;
  logic [VC_W-1:0]        message_vc_q;
  logic                   tx_enabled_q;
  logic                   crossing_up;
  logic                   can_write;
  logic                   accept;
  logic                   last_word;
  logic                   flit_full;
  logic [FLIT_WIDTH-1:0]  assembly;
  logic [FLIT_WIDTH-1:0]  header;

  assign crossing_up = router_side_open;
  assign can_write   = inject_free != '0;
  assign last_word   = in_message_q ? (words_left_q == '0) : (tx_len == '0);
  assign flit_full   = last_word || lane_q == LANE_W'(LANES - 1);

  // Open the port one cycle after the interface leaves reset
  always_ff @(posedge ni_clk or negedge ni_rst_n)
    if (!ni_rst_n)
      tx_enabled_q <= 1'b0;
    else
      tx_enabled_q <= 1'b1;

  // Take a word only when every flit that it completes can be written by the next cycle,
  // so that a message whose last word was accepted is committed one cycle later.
  // A first word always asks for two entries to keep the ready free of the length input.
  always_comb
    if (!ni_open || !tx_enabled_q || !crossing_up)
      tx_ready = 1'b0;
    else if (discard_q)
      tx_ready = 1'b1;
    else if (!in_message_q)
      tx_ready = !pending_q && inject_free >= FREE_W'(2);
    else if (last_word)
      tx_ready = inject_free >= FREE_W'(pending_q ? 2 : 1);
    else
      tx_ready = !pending_q || can_write;

  assign accept = tx_valid && tx_ready;

  always_comb begin
    header = '0;
    header[0             +: COORD_WIDTH] = tx_dest_x;
    header[COORD_WIDTH   +: COORD_WIDTH] = tx_dest_y;
    header[2*COORD_WIDTH +: COORD_WIDTH] = node_x;
    header[3*COORD_WIDTH +: COORD_WIDTH] = node_y;
    header[4*COORD_WIDTH +: LEN_WIDTH]   = tx_len;
  end

  // Write the head flit with the first word, a body flit once it is full
  always_comb begin
    inject_write      = 1'b0;
    inject_commit     = 1'b0;
    inject_write_data = {message_vc_q, 1'b0, pending_tail_q, assembly};
    if (accept && !discard_q && !in_message_q) begin
      inject_write      = 1'b1;
      inject_write_data = {tx_vc, 1'b1, 1'b0, header};
    end else if (pending_q && can_write && crossing_up) begin
      inject_write  = 1'b1;
      inject_commit = pending_tail_q;
    end
  end

  always_ff @(posedge ni_clk or negedge ni_rst_n)
    if (!ni_rst_n) begin
      in_message_q   <= 1'b0;
      discard_q      <= 1'b0;
      words_left_q   <= '0;
      lane_q         <= '0;
      pending_q      <= 1'b0;
      pending_tail_q <= 1'b0;
      message_vc_q   <= '0;
    end else if (!crossing_up) begin
      // Drop the packet under way and the rest of its message
      pending_q <= 1'b0;
      lane_q    <= '0;
      if (in_message_q)
        discard_q <= 1'b1;
    end else begin
      if (inject_write && !inject_write_data[FLIT_WIDTH+1])
        pending_q <= 1'b0;
      if (accept) begin
        in_message_q <= !last_word;
        words_left_q <= in_message_q ? words_left_q - 1'b1 : tx_len - 1'b1;
        if (!in_message_q)
          message_vc_q <= tx_vc;
        if (discard_q) begin
          if (last_word)
            discard_q <= 1'b0;
        end else if (flit_full) begin
          pending_q      <= 1'b1;
          pending_tail_q <= last_word;
          lane_q         <= '0;
        end else
          lane_q <= lane_q + 1'b1;
      end
    end

  // Assembly lanes, each behind its own clock gate
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic                  lane_clk;
    logic [WORD_WIDTH-1:0] word_q;

    sg13g2_slgcp_1 u_lane_cg (
      .GATE (accept && !discard_q && lane_q == LANE_W'(i)),
      .SCE  (scan_en),
      .CLK  (ni_clk),
      .GCLK (lane_clk)
    );

    always_ff @(posedge lane_clk)
      word_q <= tx_data;

    assign assembly[i*WORD_WIDTH +: WORD_WIDTH] = word_q;
  end

  if (LANES * WORD_WIDTH < FLIT_WIDTH) begin : g_pad
    assign assembly[FLIT_WIDTH-1:LANES*WORD_WIDTH] = '0;
  end

  // Depacketiser state
  logic                   rx_message_q;
  logic [LEN_WIDTH-1:0]   rx_left_q;
  logic                   rx_flit_valid_q;
  logic [LANE_W-1:0]      rx_lane_q;
  logic                   out_valid_q;
  logic                   out_last_q;
  logic [WORD_WIDTH-1:0]  out_data_q;
  logic                   out_free;
  logic                   header_load;
  logic                   flit_load;
  logic                   word_load;
  logic [WORD_WIDTH-1:0]  rx_word;
  logic [FLIT_WIDTH-1:0]  rx_flit_q;
  logic                   flit_clk;
  logic                   header_clk;
  logic                   header_clk_n;

  // Drop flits that arrive without a head. They are the rest of a packet cut by a reset.
  assign out_free    = !out_valid_q || rx_ready;
  assign header_load = eject_valid && !rx_message_q && flit_head && !out_valid_q;
  assign flit_load   = eject_valid && rx_message_q && !rx_flit_valid_q;
  assign eject_read  = header_load || flit_load || (eject_valid && !rx_message_q && !flit_head);
  assign word_load   = rx_flit_valid_q && out_free;
  assign rx_word     = rx_flit_q[rx_lane_q*WORD_WIDTH +: WORD_WIDTH];

  sg13g2_slgcp_1 u_flit_cg (
    .GATE (flit_load),
    .SCE  (scan_en),
    .CLK  (ni_clk),
    .GCLK (flit_clk)
  );

  always_ff @(posedge flit_clk)
    rx_flit_q <= flit_data;

  always_ff @(posedge ni_clk or negedge ni_rst_n)
    if (!ni_rst_n) begin
      rx_message_q    <= 1'b0;
      rx_left_q       <= '0;
      rx_flit_valid_q <= 1'b0;
      rx_lane_q       <= '0;
    end else begin
      if (header_load) begin
        rx_message_q <= 1'b1;
        rx_left_q    <= flit_data[4*COORD_WIDTH +: LEN_WIDTH];
      end
      if (flit_load) begin
        rx_flit_valid_q <= 1'b1;
        rx_lane_q       <= '0;
      end else if (word_load) begin
        rx_left_q <= rx_left_q - 1'b1;
        rx_lane_q <= rx_lane_q + 1'b1;
        if (rx_left_q == '0 || rx_lane_q == LANE_W'(LANES - 1))
          rx_flit_valid_q <= 1'b0;
        if (rx_left_q == '0)
          rx_message_q <= 1'b0;
      end
    end

  // Output word register
  always_ff @(posedge ni_clk or negedge ni_rst_n)
    if (!ni_rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= word_load;
      out_last_q  <= rx_left_q == '0;
    end

  always_ff @(posedge ni_clk)
    if (word_load)
      out_data_q <= rx_word;

  // Relaunch the word on the falling edge. The consumer samples on the rising
  // edge, so it gets half a period of hold margin against clock skew.
  always_ff @(negedge ni_clk or negedge ni_rst_n)
    if (!ni_rst_n) begin
      rx_valid <= 1'b0;
      rx_last  <= 1'b0;
      rx_data  <= '0;
    end else begin
      rx_valid <= out_valid_q;
      rx_last  <= out_last_q;
      rx_data  <= out_data_q;
    end

  // Load the message header. The source pins follow half a period later on the inverted gated clock.
  logic [2*COORD_WIDTH-1:0] source_q;

  sg13g2_slgcp_1 u_header_cg (
    .GATE (header_load),
    .SCE  (scan_en),
    .CLK  (ni_clk),
    .GCLK (header_clk)
  );

  sg13g2_inv_1 u_header_clk_inv (.A(header_clk), .Y(header_clk_n));

  always_ff @(posedge header_clk)
    source_q <= flit_data[2*COORD_WIDTH +: 2*COORD_WIDTH];

  always_ff @(posedge header_clk_n or negedge ni_rst_n)
    if (!ni_rst_n)
      {rx_src_y, rx_src_x} <= '0;
    else
      {rx_src_y, rx_src_x} <= source_q;

endmodule
