// Router bench harness

`timescale 1ns/1ps

module router_harness #(
  parameter  int NUM_VC      = 2,
  parameter  int FLIT_WIDTH  = 128,
  parameter  int WORD_WIDTH  = 32,
  parameter  int COORD_WIDTH = 4,
  parameter  int LEN_WIDTH   = 4,
  parameter  int BUF_DEPTH   = 64,
  parameter  int NUM_CHAINS  = 16,
  localparam int VC_W        = (NUM_VC > 1) ? $clog2(NUM_VC) : 1
) (
  output logic                      clk,
  output logic                      ni_clk,
  output logic                      test_clk,
  output logic                      rst_n,
  output logic                      ni_rst_n,
  output logic                      test_mode,
  output logic                      scan_en,
  output logic [NUM_CHAINS-1:0]     scan_in,
  input  logic [NUM_CHAINS-1:0]     scan_out,
  output logic [COORD_WIDTH-1:0]    node_x,
  output logic [COORD_WIDTH-1:0]    node_y,
  output logic [3:0]                link_in_valid,
  output logic [3:0]                link_in_head,
  output logic [3:0]                link_in_tail,
  output logic [4*VC_W-1:0]         link_in_vc,
  output logic [4*FLIT_WIDTH-1:0]   link_in_data,
  input  logic [4*NUM_VC-1:0]       link_in_credit,
  input  logic                      link_ready,
  input  logic [3:0]                link_out_valid,
  input  logic [3:0]                link_out_head,
  input  logic [3:0]                link_out_tail,
  input  logic [4*VC_W-1:0]         link_out_vc,
  input  logic [4*FLIT_WIDTH-1:0]   link_out_data,
  output logic [4*NUM_VC-1:0]       link_out_credit,
  output logic [3:0]                link_out_ready,
  output logic                      ni_tx_valid,
  input  logic                      ni_tx_ready,
  output logic [WORD_WIDTH-1:0]     ni_tx_data,
  output logic [LEN_WIDTH-1:0]      ni_tx_len,
  output logic [COORD_WIDTH-1:0]    ni_tx_dest_x,
  output logic [COORD_WIDTH-1:0]    ni_tx_dest_y,
  output logic [VC_W-1:0]           ni_tx_vc,
  input  logic                      ni_rx_valid,
  output logic                      ni_rx_ready,
  input  logic [WORD_WIDTH-1:0]     ni_rx_data,
  input  logic                      ni_rx_last,
  input  logic [COORD_WIDTH-1:0]    ni_rx_src_x,
  input  logic [COORD_WIDTH-1:0]    ni_rx_src_y,
  output logic                      status_request,
  input  logic                      status_valid,
  input  logic                      status_data
);

  localparam int LANES       = FLIT_WIDTH / WORD_WIDTH;
  localparam int VC_DEPTH    = BUF_DEPTH / NUM_VC;
  localparam int MAX_WORDS   = 2 ** LEN_WIDTH;
  localparam int TAG_WORDS   = (16 + WORD_WIDTH - 1) / WORD_WIDTH;
  localparam int MAX_PACKETS = 4096;
  localparam int LOCAL       = 4;
  localparam int NI_SOURCE   = 4;
  localparam int MAX_CYCLES  = 60000;

  typedef logic [FLIT_WIDTH-1:0] flit_t;
  typedef logic [WORD_WIDTH-1:0] word_t;

  // Run settings
  real clk_period    = 5.0;
  real ni_period     = 5.0;
  real test_period   = 20.0;
  int  seed          = 1;
  int  rounds        = 12;
  int  send_rate     = 70;
  int  drain_rate    = 60;
  int  rx_ready_rate = 70;
  bit  verbose       = 1'b0;

  // Packet records, indexed by tag
  int          packet_total;
  int          p_source     [MAX_PACKETS];
  int          p_port       [MAX_PACKETS];
  logic [COORD_WIDTH-1:0] p_dest_x [MAX_PACKETS];
  logic [COORD_WIDTH-1:0] p_dest_y [MAX_PACKETS];
  logic [COORD_WIDTH-1:0] p_src_x  [MAX_PACKETS];
  logic [COORD_WIDTH-1:0] p_src_y  [MAX_PACKETS];
  int          p_len        [MAX_PACKETS];
  int          p_vc         [MAX_PACKETS];
  word_t       p_words      [MAX_PACKETS][MAX_WORDS];
  bit          p_started    [MAX_PACKETS];
  bit          p_delivered  [MAX_PACKETS];
  bit          p_uncertain  [MAX_PACKETS];
  bit          p_must_drop  [MAX_PACKETS];
  realtime     p_start_time [MAX_PACKETS];
  int          p_accepted_at[MAX_PACKETS];

  int          send_list    [5][MAX_PACKETS];
  int          send_head    [5];
  int          send_tail    [5];
  int          cycle;
  int          ni_cycle;
  int          delivered_total;
  int          lost_total;
  realtime     router_release_time;
  bit          sending;
  bit          stall_outputs;
  bit          probe_armed;

  // Stop with a reason
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s at %0t", reason, $realtime);
    $finish;
  endfunction

  // Send queues, kept as plain arrays because queues inside arrays are not reliable in Verilator
  function automatic void queue_push(input int source, input int tag);
    send_list[source][send_tail[source]] = tag;
    send_tail[source]++;
  endfunction

  function automatic int queue_pop(input int source);
    send_head[source]++;
    return send_list[source][send_head[source]-1];
  endfunction

  function automatic int queue_size(input int source);
    return send_tail[source] - send_head[source];
  endfunction

  function automatic int flit_count(input int tag);
    return 1 + (p_len[tag] + LANES) / LANES;
  endfunction

  function automatic flit_t header_of(input int tag);
    flit_t flit;
    flit = '0;
    flit[0             +: COORD_WIDTH] = p_dest_x[tag];
    flit[COORD_WIDTH   +: COORD_WIDTH] = p_dest_y[tag];
    flit[2*COORD_WIDTH +: COORD_WIDTH] = p_src_x[tag];
    flit[3*COORD_WIDTH +: COORD_WIDTH] = p_src_y[tag];
    flit[4*COORD_WIDTH +: LEN_WIDTH]   = LEN_WIDTH'(p_len[tag]);
    return flit;
  endfunction

  function automatic flit_t body_of(input int tag, input int index);
    flit_t flit;
    flit = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (index * LANES + lane <= p_len[tag])
        flit[lane*WORD_WIDTH +: WORD_WIDTH] = p_words[tag][index*LANES+lane];
    return flit;
  endfunction

  function automatic int tag_of(input word_t words[MAX_WORDS]);
    logic [15:0] tag;
    for (int b = 0; b < 16; b++)
      tag[b] = words[b / WORD_WIDTH][b % WORD_WIDTH];
    return int'(tag);
  endfunction

  function automatic int route_of(input int tag);
    if (p_dest_x[tag] > node_x) return 1;
    if (p_dest_x[tag] < node_x) return 3;
    if (p_dest_y[tag] > node_y) return 0;
    if (p_dest_y[tag] < node_y) return 2;
    return LOCAL;
  endfunction

  // Make a packet from a source to an output port
  function automatic int new_packet(input int source, input int port);
    int tag;
    int span;
    tag = packet_total;
    if (tag >= MAX_PACKETS)
      fail("packet table full");
    packet_total++;
    span = 2 ** COORD_WIDTH;
    p_dest_x[tag] = COORD_WIDTH'($urandom % span);
    p_dest_y[tag] = COORD_WIDTH'($urandom % span);
    case (port)
      0: begin p_dest_x[tag] = node_x; p_dest_y[tag] = node_y + 1 + COORD_WIDTH'($urandom % (span - 1 - node_y)); end
      1: p_dest_x[tag] = node_x + 1 + COORD_WIDTH'($urandom % (span - 1 - node_x));
      2: begin p_dest_x[tag] = node_x; p_dest_y[tag] = COORD_WIDTH'($urandom % node_y); end
      3: p_dest_x[tag] = COORD_WIDTH'($urandom % node_x);
      default: begin p_dest_x[tag] = node_x; p_dest_y[tag] = node_y; end
    endcase
    if (source == NI_SOURCE) begin
      p_src_x[tag] = node_x;
      p_src_y[tag] = node_y;
    end else begin
      p_src_x[tag] = COORD_WIDTH'($urandom);
      p_src_y[tag] = COORD_WIDTH'($urandom);
    end
    p_source[tag]      = source;
    p_port[tag]        = port;
    p_len[tag]         = TAG_WORDS - 1 + int'($urandom % (MAX_WORDS - TAG_WORDS + 1));
    p_vc[tag]          = int'($urandom % NUM_VC);
    p_started[tag]     = 1'b0;
    p_delivered[tag]   = 1'b0;
    p_uncertain[tag]   = 1'b0;
    p_must_drop[tag]   = 1'b0;
    p_accepted_at[tag] = -1;
    for (int w = 0; w < MAX_WORDS; w++)
      p_words[tag][w] = WORD_WIDTH'({$urandom, $urandom, $urandom, $urandom});
    for (int b = 0; b < 16; b++)
      p_words[tag][b / WORD_WIDTH][b % WORD_WIDTH] = tag[b];
    if (route_of(tag) != port)
      fail($sformatf("bench routed packet %0d to port %0d, not %0d", tag, route_of(tag), port));
    return tag;
  endfunction

  // Queue every source towards every output, in a shuffled order
  task automatic enqueue_all_pairs(input int count);
    for (int n = 0; n < count; n++)
      for (int source = 0; source < 5; source++) begin
        int ports[5];
        for (int p = 0; p < 5; p++)
          ports[p] = p;
        for (int p = 4; p > 0; p--) begin
          int other;
          int swap;
          other        = int'($urandom % (p + 1));
          swap         = ports[p];
          ports[p]     = ports[other];
          ports[other] = swap;
        end
        for (int p = 0; p < 5; p++) begin
          int tag;
          tag = new_packet(source, ports[p]);
          queue_push(source, tag);
        end
      end
  endtask

  // Accept one delivered packet
  function automatic void deliver(input int tag, input int port, input string where);
    if (tag >= packet_total)
      fail($sformatf("%s delivered an unknown tag %0d", where, tag));
    if (p_must_drop[tag])
      fail($sformatf("%s delivered packet %0d, which a reset should have dropped", where, tag));
    if (p_delivered[tag])
      fail($sformatf("%s delivered packet %0d twice", where, tag));
    if (p_port[tag] != port)
      fail($sformatf("%s delivered packet %0d meant for port %0d", where, tag, p_port[tag]));
    if (verbose) $display("[%0t] %s delivered packet %0d", $realtime, where, tag);
    p_delivered[tag] = 1'b1;
    delivered_total++;
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ni_clk = 1'b0;
    #(ni_period / 3.0);
    forever #(ni_period / 2.0) ni_clk = ~ni_clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > MAX_CYCLES)
      fail("watchdog expired");
  end

  always @(posedge ni_clk)
    ni_cycle++;

  // Link senders, one upstream neighbour on each link
  for (genvar s = 0; s < 4; s++) begin : g_sender
    logic            valid_q;
    logic            head_q;
    logic            tail_q;
    logic [VC_W-1:0] vc_q;
    flit_t           data_q;
    int              current [NUM_VC];
    int              position[NUM_VC];
    int              credits [NUM_VC];
    int              probe_step;

    assign link_in_valid[s]                        = valid_q;
    assign link_in_head[s]                         = head_q;
    assign link_in_tail[s]                         = tail_q;
    assign link_in_vc[s*VC_W +: VC_W]              = vc_q;
    assign link_in_data[s*FLIT_WIDTH +: FLIT_WIDTH] = data_q;

    initial begin
      valid_q    = 1'b0;
      probe_step = 0;
      for (int v = 0; v < NUM_VC; v++)
        current[v] = -1;
    end

    always @(posedge clk) begin
      valid_q <= 1'b0;
      if (!rst_n) begin
        for (int v = 0; v < NUM_VC; v++) begin
          if (probe_step == 0)
            current[v] = -1;
          credits[v] = VC_DEPTH;
        end
        // Present a probe packet across the end of the reset, one flit in each of the
        // three cycles in which link_ready must still be low
        if (s == 0 && probe_armed) begin
          current[0]              = new_packet(s, 1);
          p_len[current[0]]       = LANES;
          p_must_drop[current[0]] = 1'b1;
          p_started[current[0]]   = 1'b1;
          probe_armed             = 1'b0;
          probe_step              = 1;
        end
        if (probe_step == 1) begin
          valid_q <= 1'b1;
          head_q  <= 1'b1;
          tail_q  <= 1'b0;
          vc_q    <= '0;
          data_q  <= header_of(current[0]);
        end
      end else if (probe_step > 0 && probe_step < 3) begin
        valid_q <= 1'b1;
        head_q  <= 1'b0;
        tail_q  <= probe_step == 2;
        vc_q    <= '0;
        data_q  <= body_of(current[0], probe_step - 1);
        probe_step++;
      end else if (probe_step == 3) begin
        probe_step = 0;
        current[0] = -1;
      end else begin
        int chosen;
        int start;
        for (int v = 0; v < NUM_VC; v++)
          credits[v] += int'(link_in_credit[s*NUM_VC+v]);
        chosen = -1;
        start  = int'($urandom % NUM_VC);
        if (link_ready && sending && int'($urandom % 100) < send_rate)
          for (int i = 0; i < NUM_VC && chosen < 0; i++) begin
            int v;
            v = (start + i) % NUM_VC;
            if (credits[v] > 0 && (current[v] >= 0 || queue_size(s) > 0))
              chosen = v;
          end
        if (chosen >= 0) begin
          int tag;
          if (current[chosen] < 0) begin
            current[chosen]  = queue_pop(s);
            position[chosen] = 0;
            p_started[current[chosen]]    = 1'b1;
            p_start_time[current[chosen]] = $realtime;
          end
          tag = current[chosen];
          valid_q <= 1'b1;
          head_q  <= position[chosen] == 0;
          tail_q  <= position[chosen] == flit_count(tag) - 1;
          vc_q    <= VC_W'(chosen);
          data_q  <= position[chosen] == 0 ? header_of(tag) : body_of(tag, position[chosen] - 1);
          if (verbose)
            $display("[%0t] sender %0d channel %0d sends packet %0d flit %0d", $realtime, s, chosen, tag, position[chosen]);
          credits[chosen]--;
          position[chosen]++;
          if (position[chosen] == flit_count(tag))
            current[chosen] = -1;
        end
      end
    end
  end

  // Link receivers, one downstream neighbour on each link
  for (genvar o = 0; o < 4; o++) begin : g_receiver
    logic [NUM_VC-1:0] credit_q;
    bit                ready_before;
    int                owed     [NUM_VC];
    int                held     [NUM_VC];
    bit                open     [NUM_VC];
    flit_t             header   [NUM_VC];
    int                bodies   [NUM_VC];
    word_t             words    [NUM_VC][MAX_WORDS];

    assign link_out_credit[o*NUM_VC +: NUM_VC] = credit_q;

    initial begin
      credit_q     = '0;
      ready_before = 1'b0;
    end

    always @(posedge clk) begin
      credit_q <= '0;
      if (!rst_n) begin
        for (int v = 0; v < NUM_VC; v++) begin
          owed[v] = 0;
          held[v] = 0;
          open[v] = 1'b0;
        end
      end else begin
        if (link_out_valid[o]) begin
          int    v;
          flit_t data;
          v    = int'(link_out_vc[o*VC_W +: VC_W]);
          data = link_out_data[o*FLIT_WIDTH +: FLIT_WIDTH];
          if (verbose)
            $display("[%0t] port %0d channel %0d flit head %0d tail %0d data %h", $realtime, o, v,
                     link_out_head[o], link_out_tail[o], data);
          if (!ready_before)
            fail($sformatf("port %0d sent a flit while its partner was not ready", o));
          if (v >= NUM_VC)
            fail($sformatf("port %0d sent on channel %0d", o, v));
          held[v]++;
          owed[v]++;
          if (held[v] > VC_DEPTH)
            fail($sformatf("port %0d overran the credits of channel %0d", o, v));
          if (link_out_head[o]) begin
            if (open[v])
              fail($sformatf("port %0d channel %0d: head inside a packet", o, v));
            if (link_out_tail[o])
              fail($sformatf("port %0d channel %0d: packet without body", o, v));
            open[v]   = 1'b1;
            header[v] = data;
            bodies[v] = 0;
          end else begin
            if (!open[v])
              fail($sformatf("port %0d channel %0d: flit without head", o, v));
            for (int lane = 0; lane < LANES; lane++)
              if (bodies[v] * LANES + lane < MAX_WORDS)
                words[v][bodies[v]*LANES+lane] = data[lane*WORD_WIDTH +: WORD_WIDTH];
            bodies[v]++;
            if (link_out_tail[o]) begin
              int tag;
              open[v] = 1'b0;
              tag     = tag_of(words[v]);
              deliver(tag, o, $sformatf("port %0d", o));
              if (header[v] != header_of(tag))
                fail($sformatf("port %0d packet %0d: head flit differs", o, tag));
              if (bodies[v] != flit_count(tag) - 1)
                fail($sformatf("port %0d packet %0d: %0d body flits", o, tag, bodies[v]));
              for (int w = 0; w <= p_len[tag]; w++)
                if (words[v][w] != p_words[tag][w])
                  fail($sformatf("port %0d packet %0d: word %0d differs", o, tag, w));
            end
          end
        end
        for (int v = 0; v < NUM_VC; v++)
          if (owed[v] > 0 && !stall_outputs && int'($urandom % 100) < drain_rate) begin
            credit_q[v] <= 1'b1;
            owed[v]--;
            held[v]--;
          end
      end
      ready_before = link_out_ready[o];
    end
  end

  // Interface sender
  int ni_current = -1;
  int ni_position;

  initial begin
    ni_tx_valid = 1'b0;
    ni_tx_data  = '0;
    ni_tx_len   = '0;
    ni_tx_dest_x = '0;
    ni_tx_dest_y = '0;
    ni_tx_vc    = '0;
  end

  task automatic ni_present(input int tag, input int position);
    ni_tx_valid  <= 1'b1;
    ni_tx_data   <= p_words[tag][position];
    ni_tx_len    <= LEN_WIDTH'(p_len[tag]);
    ni_tx_dest_x <= p_dest_x[tag];
    ni_tx_dest_y <= p_dest_y[tag];
    ni_tx_vc     <= VC_W'(p_vc[tag]);
  endtask

  always @(posedge ni_clk) begin
    if (!ni_rst_n) begin
      // Count what the port still takes before it closes. A message whose last word goes
      // then is committed only if the port had not closed by its commit.
      if (ni_tx_valid && ni_tx_ready && ni_current >= 0) begin
        if (ni_position == 0) begin
          p_started[ni_current]    = 1'b1;
          p_start_time[ni_current] = $realtime;
        end
        ni_position++;
        if (ni_position > p_len[ni_current]) begin
          p_accepted_at[ni_current] = ni_cycle;
          p_must_drop[ni_current]   = 1'b0;
          p_uncertain[ni_current]   = 1'b1;
          ni_current = -1;
        end
      end

      // Drop a message cut by the reset, and hold the next one at the port so that it is
      // offered in the first cycle after the reset ends
      if (ni_current >= 0 && ni_position > 0) begin
        p_must_drop[ni_current] = 1'b1;
        ni_current = -1;
      end
      ni_tx_valid <= 1'b0;
      if (ni_current < 0 && queue_size(NI_SOURCE) > 0 && sending) begin
        ni_current  = queue_pop(NI_SOURCE);
        ni_position = 0;
      end
      if (ni_current >= 0)
        ni_present(ni_current, 0);
    end else begin
      bit taken;
      taken = ni_tx_valid && ni_tx_ready;
      if (taken) begin
        // A message begun after the router reset falls and before the port closes is
        // dropped with the injection FIFO, or taken and discarded
        if (ni_position == 0) begin
          p_started[ni_current]    = 1'b1;
          p_start_time[ni_current] = $realtime;
          if (!rst_n)
            p_uncertain[ni_current] = 1'b1;
        end
        ni_position++;
        if (ni_position > p_len[ni_current]) begin
          p_accepted_at[ni_current] = ni_cycle;
          ni_current = -1;
        end
      end
      if (taken || !ni_tx_valid) begin
        ni_tx_valid <= 1'b0;
        if (int'($urandom % 100) < send_rate) begin
          if (ni_current < 0 && queue_size(NI_SOURCE) > 0 && sending) begin
            ni_current  = queue_pop(NI_SOURCE);
            ni_position = 0;
          end
          if (ni_current >= 0)
            ni_present(ni_current, ni_position);
        end
      end
    end
  end

  // Interface receiver
  word_t rx_words[MAX_WORDS];
  int    rx_count;
  bit    rx_waiting;
  word_t rx_held;

  initial begin
    ni_rx_ready = 1'b0;
    rx_count    = 0;
    rx_waiting  = 1'b0;
  end

  always @(posedge ni_clk) begin
    if (!ni_rst_n) begin
      rx_count   = 0;
      rx_waiting = 1'b0;
    end else begin
      if (rx_waiting && (!ni_rx_valid || ni_rx_data != rx_held))
        fail("interface output changed before it was taken");
      rx_waiting = ni_rx_valid && !ni_rx_ready;
      rx_held    = ni_rx_data;
      if (ni_rx_valid && ni_rx_ready) begin
        if (rx_count == MAX_WORDS)
          fail("interface message longer than any sent");
        rx_words[rx_count] = ni_rx_data;
        rx_count++;
        if (ni_rx_last) begin
          int tag;
          if (rx_count < TAG_WORDS)
            fail("interface message too short to carry a tag");
          tag = tag_of(rx_words);
          deliver(tag, LOCAL, "interface");
          if (rx_count != p_len[tag] + 1)
            fail($sformatf("interface packet %0d: %0d words", tag, rx_count));
          if (ni_rx_src_x != p_src_x[tag] || ni_rx_src_y != p_src_y[tag])
            fail($sformatf("interface packet %0d: wrong source", tag));
          for (int w = 0; w < rx_count; w++)
            if (rx_words[w] != p_words[tag][w])
              fail($sformatf("interface packet %0d: word %0d differs", tag, w));
          rx_count = 0;
        end
      end
    end
    ni_rx_ready <= !stall_outputs && int'($urandom % 100) < rx_ready_rate;
  end

  // Ports must refuse transfers while the logic behind them is in reset. A reset pin
  // closes its own domain's ports from the third edge of that domain's clock after it
  // falls, and opens them no earlier than the fifth edge after it rises. The router
  // reset reaches ni_tx_ready through both synchronisers in turn.
  int      ni_edges_in_reset;
  int      ni_edges_since_release;
  int      edges_in_reset;
  int      edges_since_release;
  realtime router_pin_fall;
  realtime router_pin_rise;

  always @(negedge rst_n) router_pin_fall = $realtime;
  always @(posedge rst_n) router_pin_rise = $realtime;

  always @(posedge ni_clk) begin
    bit router_closed;
    ni_edges_in_reset      = ni_rst_n ? 0 : ni_edges_in_reset + 1;
    ni_edges_since_release = ni_rst_n ? ni_edges_since_release + 1 : 0;
    router_closed = rst_n ? $realtime - router_pin_rise < 2 * clk_period + 3 * ni_period
                          : $realtime - router_pin_fall > 3 * clk_period + 3 * ni_period;
    if (!test_mode && ni_tx_ready && (ni_rst_n ? ni_edges_since_release <= 4 : ni_edges_in_reset >= 3))
      fail("ni_tx_ready was high while the interface was in reset");
    if (!test_mode && ni_tx_ready && router_closed)
      fail("ni_tx_ready was high while the router was in reset");
  end

  always @(posedge clk) begin
    edges_in_reset      = rst_n ? 0 : edges_in_reset + 1;
    edges_since_release = rst_n ? edges_since_release + 1 : 0;
    if (!test_mode && link_ready && (rst_n ? edges_since_release <= 4 : edges_in_reset >= 4))
      fail("link_ready was high while the router was in reset");
  end

  // Hold each reset pin for the specified minimum, five periods of the slower clock
  function automatic int reset_cycles(input real period, input int extra);
    return int'($ceil(5.0 * (clk_period > ni_period ? clk_period : ni_period) / period)) + extra;
  endfunction

  // Hold scan_en low in functional mode. The functional constraints drop
  // every check at the scan-data pins on that condition.
  always @(posedge clk)
    if (!test_mode && scan_en !== 1'b0)
      fail("scan_en was not 0 in functional mode");

  always @(posedge ni_clk)
    if (!test_mode && scan_en !== 1'b0)
      fail("scan_en was not 0 in functional mode");

  // Watch the ports while both reset pins are low in test mode
  bit test_resets_held = 1'b0;

  always @(posedge clk)
    if (test_resets_held) begin
      if (!link_ready)
        fail("router reset reached the logic in test mode");
      if (!ni_tx_ready)
        fail("interface reset reached the logic in test mode");
    end

  // Mark what a reset of the router domain may lose
  task automatic router_reset(input int cycles);
    $display("[%0t] router reset for %0d cycles", $realtime, cycles);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    for (int tag = 0; tag < packet_total; tag++)
      if (p_started[tag] && !p_delivered[tag]) begin
        p_uncertain[tag] = 1'b1;
        if (tag == ni_current && ni_position > 0)
          p_must_drop[tag] = 1'b1;
      end
    probe_armed = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    router_release_time = $realtime;
  endtask

  // Mark what a reset of the interface domain may lose
  task automatic interface_reset(input int cycles);
    $display("[%0t] interface reset for %0d cycles", $realtime, cycles);
    #(ni_period * 0.29);
    ni_rst_n = 1'b0;
    for (int tag = 0; tag < packet_total; tag++)
      if (p_started[tag] && !p_delivered[tag]) begin
        if (p_port[tag] == LOCAL)
          p_uncertain[tag] = 1'b1;
        if (p_source[tag] == NI_SOURCE) begin
          if (p_accepted_at[tag] < 0)
            p_must_drop[tag] = 1'b1;
          else if (ni_cycle - p_accepted_at[tag] < 2)
            p_uncertain[tag] = 1'b1;
        end
      end
    repeat (cycles) @(posedge ni_clk);
    @(negedge ni_clk);
    ni_rst_n = 1'b1;
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int tag = 0; tag < packet_total; tag++)
      if (!p_delivered[tag] && !p_uncertain[tag] && !p_must_drop[tag])
        count++;
    return count;
  endfunction

  // Wait until every packet that must arrive has arrived
  task automatic drain(input string phase);
    int limit;
    limit = cycle + 20000;
    while (outstanding() != 0) begin
      repeat (16) @(posedge clk);
      if (cycle > limit)
        fail($sformatf("%s: %0d packets never arrived", phase, outstanding()));
    end
    repeat (400) @(posedge clk);
    $display("[%0t] %s drained: %0d of %0d packets delivered", $realtime, phase, delivered_total, packet_total);
  endtask

  // Read the status word and compare it with the traffic since the router reset
  task automatic check_status();
    logic [31:0] word;
    int          flits;
    int          packets;
    flits   = 0;
    packets = 0;
    for (int tag = 0; tag < packet_total; tag++)
      if (p_delivered[tag] && p_start_time[tag] > router_release_time) begin
        flits   += flit_count(tag);
        packets += 1;
      end
    // Drive and sample on the falling edge, away from the rising edge that the router uses
    @(negedge clk);
    status_request = 1'b1;
    @(negedge clk);
    status_request = 1'b0;
    for (int b = 31; b >= 0; b--) begin
      if (!status_valid)
        fail("status word ended early");
      word[b] = status_data;
      @(negedge clk);
    end
    if (status_valid)
      fail("status word ran past 32 bits");
    if (word[31:16] != 16'(packets) || word[15:0] != 16'(flits))
      fail($sformatf("status word %0d packets %0d flits, expected %0d and %0d",
                     word[31:16], word[15:0], packets, flits));
    $display("[%0t] status word: %0d packets, %0d flits", $realtime, word[31:16], word[15:0]);
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ni_period_ns=%f", ni_period));
    void'($value$plusargs("test_period_ns=%f", test_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // Vary the load and the back-pressure from run to run
    send_rate     = 40 + int'($urandom % 61);
    drain_rate    = 30 + int'($urandom % 71);
    rx_ready_rate = 30 + int'($urandom % 71);
    $display("router bench: seed %0d, clk %0.2f ns, ni_clk %0.2f ns, flit %0d bits, %0d channels",
             seed, clk_period, ni_period, FLIT_WIDTH, NUM_VC);
    $display("send rate %0d%%, credit return rate %0d%%, interface ready rate %0d%%",
             send_rate, drain_rate, rx_ready_rate);

    rst_n          = 1'b0;
    ni_rst_n       = 1'b0;
    test_clk       = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    node_x         = COORD_WIDTH'(2 ** (COORD_WIDTH - 1));
    node_y         = COORD_WIDTH'(2 ** (COORD_WIDTH - 1) - 1);
    status_request = 1'b0;
    link_out_ready = 4'b1011;
    sending        = 1'b0;
    stall_outputs  = 1'b0;
    probe_armed    = 1'b0;
    packet_total   = 0;
    send_head      = '{default: 0};
    send_tail      = '{default: 0};

    // Power-on reset of both domains
    repeat (reset_cycles(clk_period, 3)) @(posedge clk);
    #(ni_period * 0.4) ni_rst_n = 1'b1;
    #(clk_period * 0.7) rst_n = 1'b1;
    router_release_time = $realtime;

    // Traffic between every pair of ports, with one link partner late out of reset
    $display("[%0t] phase 1: all pairs, interface reset in mid-traffic", $realtime);
    enqueue_all_pairs(rounds);
    sending = 1'b1;
    repeat (150) @(posedge clk);
    @(negedge clk);
    link_out_ready = 4'b1111;

    // Lower two partners' ready now and then in mid-traffic: nothing may
    // launch on them, and a flit granted as one falls must stay buffered
    repeat (16) begin
      repeat (10 + $urandom % 20) @(posedge clk);
      @(negedge clk);
      link_out_ready = 4'b0110;
      repeat (1 + $urandom % 8) @(posedge clk);
      @(negedge clk);
      link_out_ready = 4'b1111;
    end
    while (delivered_total < packet_total / 3)
      @(posedge clk);
    interface_reset(reset_cycles(ni_period, int'($urandom % 12)));
    drain("phase 1");

    // Reset the router alone in mid-traffic
    $display("[%0t] phase 2: all pairs, router reset in mid-traffic", $realtime);
    enqueue_all_pairs(rounds);
    while (delivered_total < packet_total * 2 / 3)
      @(posedge clk);
    router_reset(reset_cycles(clk_period, int'($urandom % 10)));
    drain("phase 2");

    // Clean traffic after both resets, then read the counters
    $display("[%0t] phase 3: all pairs after the resets, every output stalled at first", $realtime);
    @(negedge clk);
    stall_outputs = 1'b1;
    enqueue_all_pairs(rounds);
    repeat (400) @(negedge clk);
    stall_outputs = 1'b0;
    drain("phase 3");
    check_status();

    // In test mode both clocks come from test_clk and neither reset pin may reach the logic
    $display("[%0t] phase 4: test mode holds both resets released", $realtime);
    sending = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    fork
      forever #(test_period / 2.0) test_clk = ~test_clk;
    join_none
    repeat (8) @(negedge clk);
    rst_n    = 1'b0;
    ni_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_resets_held = 1'b1;
    repeat (8) @(negedge clk);
    test_resets_held = 1'b0;
    rst_n    = 1'b1;
    ni_rst_n = 1'b1;

    lost_total = 0;
    for (int tag = 0; tag < packet_total; tag++)
      if (!p_delivered[tag])
        lost_total++;
    $display("%0d packets delivered, %0d dropped by resets as allowed", delivered_total, lost_total);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
