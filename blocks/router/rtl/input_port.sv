// Router input port

module input_port #(
  parameter  int NUM_VC      = 2,
  parameter  int FLIT_WIDTH  = 128,
  parameter  int BUF_DEPTH   = 64,
  parameter  bit USE_SRAM    = 1'b1,
  parameter  int COORD_WIDTH = 4,
  localparam int VC_W        = (NUM_VC > 1) ? $clog2(NUM_VC) : 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [COORD_WIDTH-1:0]               node_x,
  input  logic [COORD_WIDTH-1:0]               node_y,

  input  logic                                 in_valid,
  input  logic [VC_W-1:0]                      in_vc,
  input  logic                                 in_head,
  input  logic                                 in_tail,
  input  logic [FLIT_WIDTH-1:0]                in_data,

  output logic                                 freed,
  output logic [VC_W-1:0]                      freed_vc,

  output logic [NUM_VC-1:0]                    front_valid,
  output logic [NUM_VC-1:0]                    front_head,
  output logic [NUM_VC-1:0]                    front_tail,
  output logic [NUM_VC-1:0][FLIT_WIDTH-1:0]    front_data,

  output logic [NUM_VC-1:0]                    va_request,
  output logic [NUM_VC-1:0][2:0]               route,
  input  logic [NUM_VC-1:0]                    va_grant,
  input  logic [NUM_VC-1:0][VC_W-1:0]          va_out_vc,

  output logic [NUM_VC-1:0]                    vc_active,
  output logic [NUM_VC-1:0][2:0]               out_port,
  output logic [NUM_VC-1:0][VC_W-1:0]          out_vc,

  input  logic                                 depart,
  input  logic [VC_W-1:0]                      depart_vc
);

  localparam int VC_DEPTH = BUF_DEPTH / NUM_VC;
  localparam int ADDR_W   = $clog2(BUF_DEPTH);
  localparam int PTR_W    = (VC_DEPTH > 1) ? $clog2(VC_DEPTH) : 1;
  localparam int COUNT_W  = $clog2(VC_DEPTH + 1);

  localparam logic [2:0] NORTH = 3'd0;
  localparam logic [2:0] EAST  = 3'd1;
  localparam logic [2:0] SOUTH = 3'd2;
  localparam logic [2:0] WEST  = 3'd3;
  localparam logic [2:0] LOCAL = 3'd4;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(VC_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [ADDR_W-1:0] buffer_addr(input logic [VC_W-1:0] vc, input logic [PTR_W-1:0] ptr);
    return ADDR_W'(vc * VC_DEPTH) + ADDR_W'(ptr);
  endfunction

  // Input register
  logic                  in_valid_q;
  logic [VC_W-1:0]       in_vc_q;
  logic                  in_head_q;
  logic                  in_tail_q;
  logic [FLIT_WIDTH-1:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;

  always_ff @(posedge clk) begin
    in_vc_q   <= in_vc;
    in_head_q <= in_head;
    in_tail_q <= in_tail;
    in_data_q <= in_data;
  end

  // Queue state of each virtual channel
  logic [NUM_VC-1:0][PTR_W-1:0]   write_ptr_q;
  logic [NUM_VC-1:0][PTR_W-1:0]   read_ptr_q;
  logic [NUM_VC-1:0][COUNT_W-1:0] count_q;
  logic [NUM_VC-1:0]              front_valid_q;
  logic [NUM_VC-1:0]              front_head_q;
  logic [NUM_VC-1:0]              front_tail_q;
  logic [NUM_VC-1:0][FLIT_WIDTH-1:0] front_data_q;
  logic                           pending_q;
  logic [VC_W-1:0]                pending_vc_q;

  // Choose a channel to refill, in a cycle without a write
  logic [NUM_VC-1:0] refill_request;
  logic [NUM_VC-1:0] refill_grant;
  logic              read;
  logic [VC_W-1:0]   read_vc;

  always_comb
    for (int v = 0; v < NUM_VC; v++)
      refill_request[v] = count_q[v] != '0 && !front_valid_q[v] && !(pending_q && pending_vc_q == VC_W'(v));

  rr_arbiter #(.N(NUM_VC)) u_refill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (in_valid_q ? '0 : refill_request),
    .advance (read),
    .grant   (refill_grant)
  );

  always_comb begin
    read_vc = '0;
    for (int v = 0; v < NUM_VC; v++)
      if (refill_grant[v])
        read_vc = VC_W'(v);
  end

  assign read     = |refill_grant;
  assign freed    = read;
  assign freed_vc = read_vc;

  // Buffer payload in the macros and the flit kind beside them in flops
  logic [ADDR_W-1:0]     write_addr;
  logic [ADDR_W-1:0]     read_addr;
  logic [FLIT_WIDTH-1:0] read_data;
  logic [BUF_DEPTH-1:0]  kind_head_q;
  logic [BUF_DEPTH-1:0]  kind_tail_q;
  logic                  read_head_q;
  logic                  read_tail_q;

  assign write_addr = buffer_addr(in_vc_q, write_ptr_q[in_vc_q]);
  assign read_addr  = buffer_addr(read_vc, read_ptr_q[read_vc]);

  flit_buffer #(
    .WIDTH    (FLIT_WIDTH),
    .DEPTH    (BUF_DEPTH),
    .USE_SRAM (USE_SRAM)
  ) u_buffer (
    .clk        (clk),
    .write      (in_valid_q),
    .write_addr (write_addr),
    .write_data (in_data_q),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      kind_head_q[write_addr] <= in_head_q;
      kind_tail_q[write_addr] <= in_tail_q;
    end
    if (read) begin
      read_head_q <= kind_head_q[read_addr];
      read_tail_q <= kind_tail_q[read_addr];
    end
  end

  // Pointers and counts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
      pending_q    <= 1'b0;
      pending_vc_q <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (in_valid_q && in_vc_q == VC_W'(v))
          write_ptr_q[v] <= next_ptr(write_ptr_q[v]);
        if (read && read_vc == VC_W'(v))
          read_ptr_q[v] <= next_ptr(read_ptr_q[v]);
        count_q[v] <= count_q[v] + COUNT_W'(in_valid_q && in_vc_q == VC_W'(v))
                                 - COUNT_W'(read && read_vc == VC_W'(v));
      end
      pending_q    <= read;
      pending_vc_q <= read_vc;
    end

  // Buffer read registers, one flit at the front of each channel
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      front_valid_q <= '0;
    else
      for (int v = 0; v < NUM_VC; v++)
        if (pending_q && pending_vc_q == VC_W'(v))
          front_valid_q[v] <= 1'b1;
        else if (depart && depart_vc == VC_W'(v))
          front_valid_q[v] <= 1'b0;

  always_ff @(posedge clk)
    for (int v = 0; v < NUM_VC; v++)
      if (pending_q && pending_vc_q == VC_W'(v)) begin
        front_head_q[v] <= read_head_q;
        front_tail_q[v] <= read_tail_q;
        front_data_q[v] <= read_data;
      end

  assign front_valid = front_valid_q;
  assign front_head  = front_head_q;
  assign front_tail  = front_tail_q;
  assign front_data  = front_data_q;

  // Route each head flit in dimension order, x first
  always_comb
    for (int v = 0; v < NUM_VC; v++) begin
      logic [COORD_WIDTH-1:0] dest_x;
      logic [COORD_WIDTH-1:0] dest_y;
      dest_x = front_data_q[v][0 +: COORD_WIDTH];
      dest_y = front_data_q[v][COORD_WIDTH +: COORD_WIDTH];
      if (dest_x > node_x)
        route[v] = EAST;
      else if (dest_x < node_x)
        route[v] = WEST;
      else if (dest_y > node_y)
        route[v] = NORTH;
      else if (dest_y < node_y)
        route[v] = SOUTH;
      else
        route[v] = LOCAL;
    end

  // Channel allocation state
  logic [NUM_VC-1:0]            vc_active_q;
  logic [NUM_VC-1:0][2:0]       out_port_q;
  logic [NUM_VC-1:0][VC_W-1:0]  out_vc_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vc_active_q <= '0;
      out_port_q  <= '0;
      out_vc_q    <= '0;
    end else
      for (int v = 0; v < NUM_VC; v++)
        if (va_grant[v]) begin
          vc_active_q[v] <= 1'b1;
          out_port_q[v]  <= route[v];
          out_vc_q[v]    <= va_out_vc[v];
        end else if (depart && depart_vc == VC_W'(v) && front_tail_q[v])
          vc_active_q[v] <= 1'b0;

  assign va_request = front_valid_q & front_head_q & ~vc_active_q;
  assign vc_active  = vc_active_q;
  assign out_port   = out_port_q;
  assign out_vc     = out_vc_q;

endmodule
