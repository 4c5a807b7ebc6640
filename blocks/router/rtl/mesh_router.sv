// Five-port mesh router with network interface

module mesh_router #(
  parameter  int NUM_VC        = 2,
  parameter  int FLIT_WIDTH    = 128,
  parameter  int WORD_WIDTH    = 32,
  parameter  int COORD_WIDTH   = 4,
  parameter  int LEN_WIDTH     = 4,
  parameter  bit USE_SRAM      = 1'b1,
  parameter  int BUF_DEPTH     = 64,
  parameter  int NI_FIFO_DEPTH = 16,
  parameter  int NUM_CHAINS    = 16,
  localparam int VC_W          = (NUM_VC > 1) ? $clog2(NUM_VC) : 1
) (
  input  logic                          clk,
  input  logic                          ni_clk,
  input  logic                          test_clk,
  input  logic                          rst_n,
  input  logic                          ni_rst_n,

  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [NUM_CHAINS-1:0]         scan_in,
  output logic [NUM_CHAINS-1:0]         scan_out,

  input  logic [COORD_WIDTH-1:0]        node_x,
  input  logic [COORD_WIDTH-1:0]        node_y,

  input  logic [3:0]                    link_in_valid,
  input  logic [3:0]                    link_in_head,
  input  logic [3:0]                    link_in_tail,
  input  logic [4*VC_W-1:0]             link_in_vc,
  input  logic [4*FLIT_WIDTH-1:0]       link_in_data,
  output logic [4*NUM_VC-1:0]           link_in_credit,
  output logic                          link_ready,

  output logic [3:0]                    link_out_valid,
  output logic [3:0]                    link_out_head,
  output logic [3:0]                    link_out_tail,
  output logic [4*VC_W-1:0]             link_out_vc,
  output logic [4*FLIT_WIDTH-1:0]       link_out_data,
  input  logic [4*NUM_VC-1:0]           link_out_credit,
  input  logic [3:0]                    link_out_ready,

  input  logic                          ni_tx_valid,
  output logic                          ni_tx_ready,
  input  logic [WORD_WIDTH-1:0]         ni_tx_data,
  input  logic [LEN_WIDTH-1:0]          ni_tx_len,
  input  logic [COORD_WIDTH-1:0]        ni_tx_dest_x,
  input  logic [COORD_WIDTH-1:0]        ni_tx_dest_y,
  input  logic [VC_W-1:0]               ni_tx_vc,
  output logic                          ni_rx_valid,
  input  logic                          ni_rx_ready,
  output logic [WORD_WIDTH-1:0]         ni_rx_data,
  output logic                          ni_rx_last,
  output logic [COORD_WIDTH-1:0]        ni_rx_src_x,
  output logic [COORD_WIDTH-1:0]        ni_rx_src_y,

  input  logic                          status_request,
  output logic                          status_valid,
  output logic                          status_data
);

  localparam int PORTS    = 5;
  localparam int LINKS    = 4;
  localparam int LOCAL    = 4;
  localparam int REQUESTS = PORTS * NUM_VC;
  localparam int VC_DEPTH = BUF_DEPTH / NUM_VC;
  localparam int CREDIT_W = $clog2(VC_DEPTH + 1);
  localparam int FREE_W   = $clog2(NI_FIFO_DEPTH) + 1;
  localparam int STATUS_W = 32;

  // Scan ports are stitched after placement
  assign scan_out = '0;

  // Clock selection
  logic clk_int;
  logic ni_clk_int;

  sg13g2_mux2_2 u_clk_mux    (.A0(clk),    .A1(test_clk), .S(test_mode), .X(clk_int));
  sg13g2_mux2_2 u_ni_clk_mux (.A0(ni_clk), .A1(test_clk), .S(test_mode), .X(ni_clk_int));

  // Reset synchronisers
  logic router_rst_n;
  logic router_open;
  logic ni_core_rst_n;
  logic ni_open;
  logic ni_side_rst_n;
  logic ni_side_open;
  logic router_side_rst_n;
  logic router_side_open;

  reset_sync u_router_rst (.clk(clk_int),    .rst_n(rst_n),    .test_mode(test_mode), .open_sync(router_open), .rst_sync_n(router_rst_n));
  reset_sync u_ni_rst     (.clk(ni_clk_int), .rst_n(ni_rst_n), .test_mode(test_mode), .open_sync(ni_open),     .rst_sync_n(ni_core_rst_n));

  // Bring each domain's own reset into the other domain, where it clears the half of the
  // crossing FIFO that it reads. Taking it from the domain's reset rather than from the pin
  // holds the reader's pointer synchronisers in reset before that half changes.
  reset_sync u_ni_side_rst     (.clk(clk_int),    .rst_n(ni_core_rst_n), .test_mode(test_mode),
                                .open_sync(ni_side_open),     .rst_sync_n(ni_side_rst_n));
  reset_sync u_router_side_rst (.clk(ni_clk_int), .rst_n(router_rst_n),  .test_mode(test_mode),
                                .open_sync(router_side_open), .rst_sync_n(router_side_rst_n));

  // Tell the link partners when the input ports are out of reset
  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n)
      link_ready <= 1'b0;
    else
      link_ready <= router_open;

  // Network interface
  logic                  inject_read;
  logic                  inject_valid;
  logic [VC_W-1:0]       inject_vc;
  logic                  inject_head;
  logic                  inject_tail;
  logic [FLIT_WIDTH-1:0] inject_data;
  logic [FREE_W-1:0]     eject_free;
  logic [PORTS-1:0]      out_valid_q;
  logic [PORTS-1:0]      out_head_q;
  logic [PORTS-1:0]      out_tail_q;
  logic [PORTS-1:0][VC_W-1:0]       out_vc_q;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] out_data_q;

  network_interface #(
    .NUM_VC      (NUM_VC),
    .FLIT_WIDTH  (FLIT_WIDTH),
    .WORD_WIDTH  (WORD_WIDTH),
    .COORD_WIDTH (COORD_WIDTH),
    .LEN_WIDTH   (LEN_WIDTH),
    .FIFO_DEPTH  (NI_FIFO_DEPTH)
  ) u_ni (
    .scan_en           (scan_en),
    .node_x            (node_x),
    .node_y            (node_y),
    .clk               (clk_int),
    .rst_n             (router_rst_n),
    .router_open       (router_open),
    .ni_side_rst_n     (ni_side_rst_n),
    .ni_side_open      (ni_side_open),
    .inject_read       (inject_read),
    .inject_valid      (inject_valid),
    .inject_vc         (inject_vc),
    .inject_head       (inject_head),
    .inject_tail       (inject_tail),
    .inject_data       (inject_data),
    .eject_write       (out_valid_q[LOCAL]),
    .eject_head        (out_head_q[LOCAL]),
    .eject_tail        (out_tail_q[LOCAL]),
    .eject_data        (out_data_q[LOCAL]),
    .eject_free        (eject_free),
    .ni_clk            (ni_clk_int),
    .ni_rst_n          (ni_core_rst_n),
    .ni_open           (ni_open),
    .router_side_rst_n (router_side_rst_n),
    .router_side_open  (router_side_open),
    .tx_valid          (ni_tx_valid),
    .tx_ready          (ni_tx_ready),
    .tx_data           (ni_tx_data),
    .tx_len            (ni_tx_len),
    .tx_dest_x         (ni_tx_dest_x),
    .tx_dest_y         (ni_tx_dest_y),
    .tx_vc             (ni_tx_vc),
    .rx_valid          (ni_rx_valid),
    .rx_ready          (ni_rx_ready),
    .rx_data           (ni_rx_data),
    .rx_last           (ni_rx_last),
    .rx_src_x          (ni_rx_src_x),
    .rx_src_y          (ni_rx_src_y)
  );

  // Input ports
  logic [PORTS-1:0]                          freed;
  logic [PORTS-1:0][VC_W-1:0]                freed_vc;
  logic [PORTS-1:0][NUM_VC-1:0]              front_valid;
  logic [PORTS-1:0][NUM_VC-1:0]              front_head;
  logic [PORTS-1:0][NUM_VC-1:0]              front_tail;
  logic [PORTS-1:0][NUM_VC-1:0][FLIT_WIDTH-1:0] front_data;
  logic [PORTS-1:0][NUM_VC-1:0]              va_request;
  logic [PORTS-1:0][NUM_VC-1:0][2:0]         route;
  logic [PORTS-1:0][NUM_VC-1:0]              va_grant;
  logic [PORTS-1:0][NUM_VC-1:0][VC_W-1:0]    va_out_vc;
  logic [PORTS-1:0][NUM_VC-1:0]              vc_active;
  logic [PORTS-1:0][NUM_VC-1:0][2:0]         out_port;
  logic [PORTS-1:0][NUM_VC-1:0][VC_W-1:0]    out_vc;
  logic [PORTS-1:0]                          depart;
  logic [PORTS-1:0][VC_W-1:0]                depart_vc;
  logic [NUM_VC-1:0][CREDIT_W-1:0]           local_credit_q;

  // Take an injected flit only when its channel has room
  assign inject_read = inject_valid && local_credit_q[inject_vc] != '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_input
    logic                  in_valid;
    logic [VC_W-1:0]       in_vc;
    logic                  in_head;
    logic                  in_tail;
    logic [FLIT_WIDTH-1:0] in_data;

    if (p == LOCAL) begin : g_local
      assign in_valid = inject_read;
      assign in_vc    = inject_vc;
      assign in_head  = inject_head;
      assign in_tail  = inject_tail;
      assign in_data  = inject_data;
    end else begin : g_link
      assign in_valid = link_in_valid[p] && link_ready;
      assign in_vc    = link_in_vc[p*VC_W +: VC_W];
      assign in_head  = link_in_head[p];
      assign in_tail  = link_in_tail[p];
      assign in_data  = link_in_data[p*FLIT_WIDTH +: FLIT_WIDTH];
    end

    input_port #(
      .NUM_VC      (NUM_VC),
      .FLIT_WIDTH  (FLIT_WIDTH),
      .BUF_DEPTH   (BUF_DEPTH),
      .USE_SRAM    (USE_SRAM),
      .COORD_WIDTH (COORD_WIDTH)
    ) u_port (
      .clk         (clk_int),
      .rst_n       (router_rst_n),
      .node_x      (node_x),
      .node_y      (node_y),
      .in_valid    (in_valid),
      .in_vc       (in_vc),
      .in_head     (in_head),
      .in_tail     (in_tail),
      .in_data     (in_data),
      .freed       (freed[p]),
      .freed_vc    (freed_vc[p]),
      .front_valid (front_valid[p]),
      .front_head  (front_head[p]),
      .front_tail  (front_tail[p]),
      .front_data  (front_data[p]),
      .va_request  (va_request[p]),
      .route       (route[p]),
      .va_grant    (va_grant[p]),
      .va_out_vc   (va_out_vc[p]),
      .vc_active   (vc_active[p]),
      .out_port    (out_port[p]),
      .out_vc      (out_vc[p]),
      .depart      (depart[p]),
      .depart_vc   (depart_vc[p])
    );
  end

  // Credits for the local input channels
  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n)
      local_credit_q <= {NUM_VC{CREDIT_W'(VC_DEPTH)}};
    else
      for (int v = 0; v < NUM_VC; v++)
        local_credit_q[v] <= local_credit_q[v]
                             - CREDIT_W'(inject_read && inject_vc == VC_W'(v))
                             + CREDIT_W'(freed[LOCAL] && freed_vc[LOCAL] == VC_W'(v));

  // Return link credits on the falling edge, half a cycle early
  always_ff @(negedge clk_int or negedge router_rst_n)
    if (!router_rst_n)
      link_in_credit <= '0;
    else
      for (int p = 0; p < LINKS; p++)
        for (int v = 0; v < NUM_VC; v++)
          link_in_credit[p*NUM_VC+v] <= freed[p] && freed_vc[p] == VC_W'(v);

  // Output channel state and credits
  logic [PORTS-1:0][NUM_VC-1:0]               out_busy_q;
  logic [LINKS-1:0][NUM_VC-1:0][CREDIT_W-1:0] credit_q;
  logic [PORTS-1:0][NUM_VC-1:0]               out_ready;
  logic                                       eject_ok;

  // Keep room for the flit already in the output register
  assign eject_ok = ni_side_open && eject_free > FREE_W'(out_valid_q[LOCAL]);

  // Request on the link partner's ready as registered at the last edge, and
  // launch only if it is still high at this one. link_out_ready arrives late
  // in the cycle, and through both allocators it was the slowest input of
  // the crossbar and the traffic counters; now it reaches only the launch.
  logic [LINKS-1:0] link_ready_q;
  logic [PORTS-1:0] launch_ok;

  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n)
      link_ready_q <= '0;
    else
      link_ready_q <= link_out_ready;

  assign launch_ok = {1'b1, link_out_ready};

  always_comb
    for (int o = 0; o < PORTS; o++)
      for (int w = 0; w < NUM_VC; w++)
        if (o == LOCAL)
          out_ready[o][w] = eject_ok;
        else
          out_ready[o][w] = link_ready_q[o] && credit_q[o][w] != '0;

  // Channel allocation, one grant per output each cycle
  logic [PORTS-1:0][REQUESTS-1:0] va_out_grant;
  logic [PORTS-1:0][VC_W-1:0]     free_vc;
  logic [PORTS-1:0]               any_free;

  for (genvar o = 0; o < PORTS; o++) begin : g_vc_alloc
    localparam int OUT_VCS = (o == LOCAL) ? 1 : NUM_VC;
    logic [REQUESTS-1:0] request;

    always_comb begin
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          request[p*NUM_VC+v] = va_request[p][v] && route[p][v] == 3'(o);
      any_free[o] = 1'b0;
      free_vc[o]  = '0;
      for (int w = OUT_VCS - 1; w >= 0; w--)
        if (!out_busy_q[o][w]) begin
          any_free[o] = 1'b1;
          free_vc[o]  = VC_W'(w);
        end
    end

    rr_arbiter #(.N(REQUESTS)) u_arbiter (
      .clk     (clk_int),
      .rst_n   (router_rst_n),
      .request (any_free[o] ? request : '0),
      .advance (any_free[o]),
      .grant   (va_out_grant[o])
    );
  end

  always_comb
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        va_grant[p][v]  = 1'b0;
        va_out_vc[p][v] = free_vc[route[p][v]];
        for (int o = 0; o < PORTS; o++)
          va_grant[p][v] |= va_out_grant[o][p*NUM_VC+v];
      end

  // Switch allocation, one channel offered by each input and one input taken by each output
  logic [PORTS-1:0][NUM_VC-1:0] sa_input_grant;
  logic [PORTS-1:0]             offer;
  logic [PORTS-1:0][VC_W-1:0]   offer_vc;
  logic [PORTS-1:0][2:0]        offer_port;
  logic [PORTS-1:0][VC_W-1:0]   offer_out_vc;
  logic [PORTS-1:0][PORTS-1:0]  sa_output_grant;
  logic [PORTS-1:0]             won;

  for (genvar p = 0; p < PORTS; p++) begin : g_sw_input
    logic [NUM_VC-1:0] request;

    always_comb
      for (int v = 0; v < NUM_VC; v++)
        request[v] = vc_active[p][v] && front_valid[p][v] && out_ready[out_port[p][v]][out_vc[p][v]];

    rr_arbiter #(.N(NUM_VC)) u_arbiter (
      .clk     (clk_int),
      .rst_n   (router_rst_n),
      .request (request),
      .advance (won[p]),
      .grant   (sa_input_grant[p])
    );

    always_comb begin
      offer_vc[p] = '0;
      for (int v = 0; v < NUM_VC; v++)
        if (sa_input_grant[p][v])
          offer_vc[p] = VC_W'(v);
      offer[p]        = |request;
      offer_port[p]   = out_port[p][offer_vc[p]];
      offer_out_vc[p] = out_vc[p][offer_vc[p]];
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_sw_output
    logic [PORTS-1:0] request;

    always_comb
      for (int p = 0; p < PORTS; p++)
        request[p] = offer[p] && offer_port[p] == 3'(o);

    rr_arbiter #(.N(PORTS)) u_arbiter (
      .clk     (clk_int),
      .rst_n   (router_rst_n),
      .request (request),
      .advance (|request),
      .grant   (sa_output_grant[o])
    );
  end

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      won[p] = 1'b0;
      for (int o = 0; o < PORTS; o++)
        won[p] |= sa_output_grant[o][p] && launch_ok[o];
      depart[p]    = won[p];
      depart_vc[p] = offer_vc[p];
    end

  // Output channel ownership and link credits
  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n) begin
      out_busy_q <= '0;
      credit_q   <= {LINKS*NUM_VC{CREDIT_W'(VC_DEPTH)}};
    end else begin
      for (int o = 0; o < PORTS; o++)
        if (|va_out_grant[o])
          out_busy_q[o][free_vc[o]] <= 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (won[p] && front_tail[p][offer_vc[p]])
          out_busy_q[offer_port[p]][offer_out_vc[p]] <= 1'b0;
      for (int o = 0; o < LINKS; o++)
        for (int w = 0; w < NUM_VC; w++) begin
          logic taken;
          taken = 1'b0;
          for (int p = 0; p < PORTS; p++)
            taken |= won[p] && offer_port[p] == 3'(o) && offer_out_vc[p] == VC_W'(w);
          credit_q[o][w] <= credit_q[o][w] - CREDIT_W'(taken) + CREDIT_W'(link_out_credit[o*NUM_VC+w]);
        end
    end

  // Crossbar into the output registers
  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n)
      out_valid_q <= '0;
    else
      for (int o = 0; o < PORTS; o++)
        out_valid_q[o] <= |sa_output_grant[o] && launch_ok[o];

  always_ff @(posedge clk_int)
    for (int o = 0; o < PORTS; o++) begin
      logic                  head;
      logic                  tail;
      logic [VC_W-1:0]       vc;
      logic [FLIT_WIDTH-1:0] data;
      head = 1'b0;
      tail = 1'b0;
      vc   = '0;
      data = '0;
      for (int p = 0; p < PORTS; p++)
        if (sa_output_grant[o][p]) begin
          head |= front_head[p][offer_vc[p]];
          tail |= front_tail[p][offer_vc[p]];
          vc   |= offer_out_vc[p];
          data |= front_data[p][offer_vc[p]];
        end
      out_head_q[o] <= head;
      out_tail_q[o] <= tail;
      out_vc_q[o]   <= vc;
      out_data_q[o] <= data;
    end

  for (genvar o = 0; o < LINKS; o++) begin : g_link_out
    assign link_out_valid[o]                        = out_valid_q[o];
    assign link_out_head[o]                         = out_head_q[o];
    assign link_out_tail[o]                         = out_tail_q[o];
    assign link_out_vc[o*VC_W +: VC_W]              = out_vc_q[o];
    assign link_out_data[o*FLIT_WIDTH +: FLIT_WIDTH] = out_data_q[o];
  end

  // Traffic counters
  logic [15:0] flit_count_q;
  logic [15:0] packet_count_q;

  logic [2:0] flits;
  logic [2:0] packets;

  always_comb begin
    flits   = '0;
    packets = '0;
    for (int p = 0; p < PORTS; p++) begin
      flits   += 3'(won[p]);
      packets += 3'(won[p] && front_tail[p][offer_vc[p]]);
    end
  end

  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n) begin
      flit_count_q   <= '0;
      packet_count_q <= '0;
    end else begin
      flit_count_q   <= flit_count_q + 16'(flits);
      packet_count_q <= packet_count_q + 16'(packets);
    end

  // Status word, shifted out serially most significant bit first
  logic [STATUS_W-1:0] status_shift_q;
  logic [5:0]          status_bits_q;

  always_ff @(posedge clk_int or negedge router_rst_n)
    if (!router_rst_n) begin
      status_shift_q <= '0;
      status_bits_q  <= '0;
    end else if (status_bits_q != '0) begin
      status_shift_q <= {status_shift_q[STATUS_W-2:0], 1'b0};
      status_bits_q  <= status_bits_q - 1'b1;
    end else if (status_request) begin
      status_shift_q <= {packet_count_q, flit_count_q};
      status_bits_q  <= 6'(STATUS_W);
    end

  assign status_valid = status_bits_q != '0;
  assign status_data  = status_shift_q[STATUS_W-1];

endmodule
