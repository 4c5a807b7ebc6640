Mesh router block
=================

The router block (top module ``mesh_router``) is one node of a two-dimensional
mesh. It has four link ports (north, east, south, west) and a local port that
leads to its own network interface. Each input port buffers its flits per
virtual channel, and packets cross the router in wormhole fashion under
credit-based flow control. The network interface runs on its own clock and
turns word-wide messages into packets and back.

Every input port is a pipeline of wide, regular register rows:

1. an input register that takes one flit a cycle from the link,
2. the input buffer, two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros side by
   side (128 bits of every flit, 64 words shared by the channels in equal
   address regions), with the head and tail marks of each entry in flops
   beside them,
3. one buffer read register per channel, which holds the flit at the front of
   that channel,
4. after channel and switch allocation, the crossbar into one output register
   per output port.

The buffer macro has a single port, and a write always wins. A read is issued
only in a cycle without a write, so a port that receives a flit every cycle
forwards flits only as its link falls idle, and the credits hold the upstream
router back meanwhile.


Ports
-----

Buses that serve the four links are indexed by port (0 north, 1 east,
2 south, 3 west). Port p holds bits ``[p*W +: W]`` of a bus of W bits a
port, and channel v of port p is bit ``p*NUM_VC + v`` of ``link_in_credit``
and ``link_out_credit``. ``VC_W`` is ``$clog2(NUM_VC)``, and at least 1.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Router clock
   * - ``ni_clk``
     - in
     - 1
     - Network-interface clock, asynchronous to ``clk``
   * - ``test_clk``
     - in
     - 1
     - Test clock for both domains in test mode
   * - ``rst_n``
     - in
     - 1
     - Router-domain reset, active low, asynchronous to ``clk``
   * - ``ni_rst_n``
     - in
     - 1
     - Interface-domain reset, active low, asynchronous to ``ni_clk``
   * - ``test_mode``
     - in
     - 1
     - Selects ``test_clk`` and holds every internal reset released
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - ``NUM_CHAINS``
     - Scan chain inputs, unread until the chains are stitched
   * - ``scan_out``
     - out
     - ``NUM_CHAINS``
     - Scan chain outputs, tied low until the chains are stitched
   * - ``node_x``, ``node_y``
     - in
     - ``COORD_WIDTH`` each
     - Coordinates of this node, static
   * - ``link_in_valid``
     - in
     - 4
     - A flit is on the incoming link
   * - ``link_in_head``, ``link_in_tail``
     - in
     - 4 each
     - Head and tail marks of the incoming flit
   * - ``link_in_vc``
     - in
     - 4 x ``VC_W``
     - Channel of the incoming flit
   * - ``link_in_data``
     - in
     - 4 x ``FLIT_WIDTH``
     - Payload of the incoming flit
   * - ``link_in_credit``
     - out
     - 4 x ``NUM_VC``
     - One-cycle pulse that returns one buffer entry of a channel upstream
   * - ``link_ready``
     - out
     - 1
     - The input ports take flits; low from E3 after ``rst_n`` falls until E4
       after it rises (Clocks and resets)
   * - ``link_out_valid``
     - out
     - 4
     - A flit is on the outgoing link
   * - ``link_out_head``, ``link_out_tail``
     - out
     - 4 each
     - Head and tail marks of the outgoing flit
   * - ``link_out_vc``
     - out
     - 4 x ``VC_W``
     - Channel of the outgoing flit
   * - ``link_out_data``
     - out
     - 4 x ``FLIT_WIDTH``
     - Payload of the outgoing flit
   * - ``link_out_credit``
     - in
     - 4 x ``NUM_VC``
     - Credit pulses from the downstream router
   * - ``link_out_ready``
     - in
     - 4
     - ``link_ready`` of each downstream router
   * - ``ni_tx_valid``, ``ni_tx_ready``
     - in, out
     - 1 each
     - Handshake of a word into the network
   * - ``ni_tx_data``
     - in
     - ``WORD_WIDTH``
     - Message word
   * - ``ni_tx_len``
     - in
     - ``LEN_WIDTH``
     - Message length in words, minus one
   * - ``ni_tx_dest_x``, ``ni_tx_dest_y``
     - in
     - ``COORD_WIDTH`` each
     - Destination node
   * - ``ni_tx_vc``
     - in
     - ``VC_W``
     - Channel on which the message enters the router
   * - ``ni_rx_valid``, ``ni_rx_ready``
     - out, in
     - 1 each
     - Handshake of a word out of the network
   * - ``ni_rx_data``
     - out
     - ``WORD_WIDTH``
     - Message word
   * - ``ni_rx_last``
     - out
     - 1
     - Marks the last word of a message
   * - ``ni_rx_src_x``, ``ni_rx_src_y``
     - out
     - ``COORD_WIDTH`` each
     - Source node of the message being delivered
   * - ``status_request``
     - in
     - 1
     - Starts a serial read of the status word (router domain)
   * - ``status_valid``, ``status_data``
     - out
     - 1 each
     - Serial status word, most significant bit first

Link and status ports belong to the ``clk`` domain, and ``ni_tx_*`` and
``ni_rx_*`` to the ``ni_clk`` domain.


Parameters and configurations
-----------------------------

The same RTL serves every configuration. The full-size block is the default
set. The reduced block, used where the flow must run quickly, keeps every
structure but replaces the macros by small flop buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Parameter
     - Full
     - Reduced
     - Meaning
   * - ``NUM_VC``
     - 2
     - 2
     - Virtual channels per port (a later netlist drop sets 3)
   * - ``FLIT_WIDTH``
     - 128
     - 16
     - Flit payload bits
   * - ``WORD_WIDTH``
     - 32
     - 8
     - Word width of the interface ports
   * - ``COORD_WIDTH``
     - 4
     - 2
     - Bits of each node coordinate
   * - ``LEN_WIDTH``
     - 4
     - 3
     - Bits of the message length field
   * - ``USE_SRAM``
     - 1
     - 0
     - 1 builds the input buffers from macros, 0 from flops
   * - ``BUF_DEPTH``
     - 64
     - 4
     - Buffer entries per input port, shared equally by the channels
   * - ``NI_FIFO_DEPTH``
     - 16
     - 8
     - Entries of each clock-crossing FIFO, a power of two
   * - ``NUM_CHAINS``
     - 16
     - 4
     - Scan chain count

The parameters must satisfy these rules:

* ``FLIT_WIDTH`` is a multiple of ``WORD_WIDTH`` and holds the head-flit
  header, ``4 * COORD_WIDTH + LEN_WIDTH`` bits.
* With ``USE_SRAM = 1``, ``BUF_DEPTH`` is 64 and each port takes
  ``FLIT_WIDTH / 64`` macros.
* A whole packet fits in a crossing FIFO, so ``NI_FIFO_DEPTH`` is at least
  ``1 + ceil(2**LEN_WIDTH / (FLIT_WIDTH / WORD_WIDTH))``.

Each channel owns ``BUF_DEPTH / NUM_VC`` buffer entries (32 in the full block,
21 with three channels, where one entry stays unused).

Synthesis with OpenROAD-flow-scripts (``ABC_AREA = 1``, flat, typical corner)
gave the figures below. Cell counts include the buffers that ABC leaves in the
netlist. The synchronisers are counted apart from the other flops. The full
block with ``NUM_VC = 3`` was not synthesised on this RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Full
     - Reduced
   * - Cells
     - 31,860
     - 7,716
   * - Cells without ``sg13g2_buf_*``
     - 28,527
     - 7,099
   * - Macros
     - 10
     - 0
   * - Flops on ``clk``, rising
     - 5,830
     - 1,296
   * - Flops on ``clk``, falling
     - 8
     - 8
   * - Flops on ``ni_clk``, rising
     - 2,442
     - 236
   * - Flops on ``ni_clk``, falling
     - 42
     - 14
   * - Synchroniser stages
     - 52
     - 44
   * - Clock gates
     - 38
     - 20

Flit format
-----------

A flit on a link is its payload (``link_*_data``) with a head mark, a tail
mark and a channel number beside it. A packet is a head flit followed by one
or more body flits, the last of which carries the tail mark. All flits of a
packet travel on one channel of each link, and flits of different channels may
interleave.

The head flit carries only the header, in its low bits, and zeros above it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits (full block)
     - Meaning
   * - destination x
     - [3:0]
     - ``[COORD_WIDTH-1:0]``
   * - destination y
     - [7:4]
     - next ``COORD_WIDTH`` bits
   * - source x
     - [11:8]
     - next ``COORD_WIDTH`` bits
   * - source y
     - [15:12]
     - next ``COORD_WIDTH`` bits
   * - length
     - [19:16]
     - message words minus one, ``LEN_WIDTH`` bits

Each body flit carries ``FLIT_WIDTH / WORD_WIDTH`` message words, the first
word in the low bits. A message of ``n`` words therefore takes
``ceil(n / (FLIT_WIDTH / WORD_WIDTH))`` body flits, and the unused words of the
last one are undefined.


Routing
-------

Routes are computed in dimension order, x first, from the destination in the
head flit and the node's own ``node_x`` and ``node_y``:

1. a larger destination x goes east, a smaller one west,
2. with x equal, a larger destination y goes north, a smaller one south,
3. with both equal, the packet leaves through the local port.

The router does not forbid any turn, so a head flit with a destination behind
it is sent back on the link it came from. In a mesh, dimension-order routing
never asks for such a turn.

Each output channel belongs to one packet from its head to its tail. Channel
allocation gives each output at most one channel a cycle, round robin over
all input channels that ask for it, and picks the lowest free channel. Switch
allocation lets each input offer one of its channels (round robin) and each
output take one input (round robin). The local output has a single channel,
so packets reach the interface one at a time.


Flow control
------------

Each link channel runs on credits. The upstream router leaves reset with
``BUF_DEPTH / NUM_VC`` credits for every channel, spends one for each flit and
gets one back for each pulse on ``link_in_credit``. Since it launches flits
only while the downstream ``link_ready`` is high, two partners that leave
reset one edge apart still start in step. The router returns a credit when a flit leaves
its buffer for the buffer read register. The credit pulses are launched on
the falling edge of ``clk``, so the upstream router takes them half a cycle
earlier than it would from a rising-edge register.

A flit that arrives while ``link_ready`` is low is ignored and returns no
credit. The router launches no flit on a link at a ``clk`` rising edge at
which that link's ``link_out_ready`` is low. Both signals only show that the partner is out
of reset. A channel asks for a link output only if ``link_out_ready`` was
high at the edge before, so the router sends its first flit one cycle after
the partner's ``link_ready`` rises. A flit that wins the output at an edge at
which ``link_out_ready`` has fallen stays in its buffer and keeps its credit,
so the late port reaches only the launch and not the allocators. The router-domain reset is shared by every router of a mesh, and
each link partner clears its credits and packet state with it.

Injected flits enter the local input port when the target channel has a free
buffer entry. Flits for the local output leave only while the ejection FIFO
has room for them beyond the flit already in the output register.


Network interface
-----------------

A message is 1 to ``2**LEN_WIDTH`` words. On ``ni_tx``, you present the
first word with the length, destination and channel, and hold those three
fields until the last word has been taken. A word is taken on a rising edge of
``ni_clk`` where ``ni_tx_valid`` and ``ni_tx_ready`` are both high. Once you
raise ``ni_tx_valid``, keep it and the word steady until they are taken.
``ni_tx_ready`` does not depend on ``ni_tx_valid`` or on any other input.

The interface writes the head flit when it takes the first word and each body
flit as soon as it is full. It takes a word only when every flit that the word
completes can be written by the next cycle, so a message is committed to the
router one ``ni_clk`` cycle after its last word was taken. The router reads
nothing of a message before it is committed.

On ``ni_rx``, the interface delivers the words of each message in order, with
``ni_rx_last`` on the last one, and holds ``ni_rx_src_x`` and ``ni_rx_src_y``
at the source node from before the first word until the next message starts.
A word is taken on a rising edge where ``ni_rx_valid`` and ``ni_rx_ready`` are
both high, and the outputs do not change until then. Every ``ni_rx`` output is
launched on the falling edge of ``ni_clk``, which gives your logic half a
period of hold margin against clock skew.


Clocks and resets
-----------------

``clk`` and ``ni_clk`` are asynchronous. Flits cross between the router and
the interface through one FIFO in each direction with Gray-coded pointers and
two-stage synchronisers. Each FIFO commits a packet when its tail flit is
written and then publishes the committed entries one a cycle, so that its
Gray pointer changes one bit at a time and the reader never sees an entry of
a packet that is not committed. A writer that closes drops the entries of the
packet it has not committed.

Each reset pin may change at any time against the clocks. Its own domain
samples it as data in a reset synchroniser of three flops that have no clear
of their own (``u_router_rst`` on ``clk``, ``u_ni_rst`` on ``ni_clk``), so
the domain enters and leaves reset on edges of its own clock. A second
synchroniser carries each domain's reset into the other domain
(``u_router_side_rst`` on ``ni_clk``, ``u_ni_side_rst`` on ``clk``), where
it clears the half of the crossing FIFO that its own domain reads. Each
crossing FIFO is reset with the domain that reads it, which lets the other
domain reset alone without losing the FIFO's committed packets, and its
writer's half is cleared only after the reader's pointer synchronisers are
held in reset.

Hold each reset pin low for at least five periods of the slower of ``clk``
and ``ni_clk``, with both clocks running, at power-up too. A shorter pulse
may be missed, or may clear one half of a crossing FIFO and not the other.

In the table, E1 is the first rising edge of the domain's clock after the pin
changes, or the second when the change falls inside the first flop's setup
and hold window, and E2, E3 and E4 are the edges after it. At power-up, with
the pin low, E1 is the first edge of the running clock, and the outputs are
unknown until E3. Edges of the other domain that the table counts from the
domain's E3 may come one later in the same way.

Each synchroniser closes ``ni_tx_ready``, the writes into the crossing FIFOs
and the router's local output at E2, one edge before it clears the domain's
registers at E3, and opens them once the registers are released, so that a
register of one reset domain does not see another domain's reset while that
reset asserts. ``link_ready`` and the other outputs follow the domain's
registers. While the reader's half of a crossing FIFO is in reset and the
writer's half is not yet, the writer's free count is undefined, and nothing
in that FIFO is kept.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - ``rst_n`` alone
     - ``ni_rst_n`` alone
   * - Domain in reset
     - ``clk`` E3 after the pin falls to E3 after it rises. Its outputs
       clear at E3: ``link_ready``, ``link_out_valid``, ``link_in_credit``
       and ``status_valid``.
     - ``ni_clk`` E3 after the pin falls to E3 after it rises. Its outputs
       clear at E3: ``ni_rx_valid`` and ``ni_rx_last``, and ``ni_tx_ready``
       is already low (below).
   * - Dropped, never delivered
     - Every flit in the router's registers and buffers, every packet in the
       injection FIFO, every message that the interface had begun or begins to
       take before ``ni_tx_ready`` falls, a packet partly written into the
       ejection FIFO by E2, and the status counters
     - The message being taken on ``ni_tx``, up to its commit one ``ni_clk``
       cycle after its last word (a message committed after E2), the message
       being delivered on ``ni_rx`` (it ends without ``ni_rx_last``), and
       every flit in the ejection FIFO or in the local output register, and
       the rest of a packet that was partly in them
   * - Kept
     - Messages committed to the ejection FIFO by the router's E2, which the
       interface delivers whole
     - Messages committed to the injection FIFO by the interface's E2 (the
       last word taken at E1 or earlier), which the router forwards
   * - Seen by the other domain
     - ``ni_tx_ready`` is low from the second ``ni_clk`` rising edge after
       the router domain enters reset until the third after it leaves reset,
       and words taken before it falls are dropped. The interface then takes
       and discards the remaining words of a message cut by the reset. No new
       packet arrives on ``ni_rx`` meanwhile.
     - The router keeps routing between its links. From its second ``clk``
       rising edge after the interface domain enters reset, packets for the
       local port wait in the router until the ejection FIFO's half on
       ``clk`` is released, three ``clk`` edges after the interface domain
       leaves reset.
   * - Port closed
     - ``link_ready`` is low from E3 until E4 after the pin rises. A flit
       taken at E1 to E3 is dropped.
     - ``ni_tx_ready`` is low from E2 until E4 after the pin rises. A word
       can be taken at E1 and E2.

No port takes a transfer while the logic behind it is in reset: a flit
presented while ``link_ready`` is low is ignored, and a word is never taken
while ``ni_tx_ready`` is low, which it is while either reset holds it. A
message cut by ``ni_rst_n`` is not resumed. The first word taken after the
release starts a new message. The first ``status_request`` taken after
``rst_n`` rises is the one at E4.


Test mode and scan
------------------

With ``test_mode`` high, the clock muxes ``u_clk_mux`` and ``u_ni_clk_mux``
(``sg13g2_mux2_2``) clock both domains from ``test_clk``, and every internal
reset is held released after its synchroniser, so that a reset pin cannot
disturb shifting. Every internal reset and every qualifier that closes a
port is held released. The clock muxes are plain muxes, so change
``test_mode`` only while ``clk``, ``ni_clk`` and ``test_clk`` are stopped
low. With ``scan_en`` low, ``test_clk`` runs both domains as in normal use.
Shifting leaves the two halves of each crossing FIFO in unrelated states, so
reset both domains after you leave test mode.
``scan_en`` drives the test enable (``SCE``) of every clock gate. The scan
ports stand in the RTL and are connected when the chains are stitched after
placement.

The block contains these structures for the scan tool:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Structure
     - Where
   * - Flop rows
     - Input, buffer read and output registers of every port, ``FLIT_WIDTH``
       bits wide
   * - Clock gates (``sg13g2_slgcp_1``)
     - One per entry of each crossing FIFO (``u_entry_cg``), one per word
       lane of the packetiser (``u_lane_cg``), one for the depacketiser's flit
       register (``u_flit_cg``) and one for its header (``u_header_cg``)
   * - Gate driving both edges
     - ``u_header_cg`` clocks the header register on the rising edge and,
       through ``u_header_clk_inv``, the ``ni_rx_src_x`` and ``ni_rx_src_y``
       registers on the falling edge
   * - Falling-edge registers
     - ``link_in_credit`` on ``clk``, and ``ni_rx_valid``, ``ni_rx_last``,
       ``ni_rx_data``, ``ni_rx_src_x`` and ``ni_rx_src_y`` on ``ni_clk``
   * - Fixed-order segment
     - ``status_shift_q``, 32 stages shifting from bit 0 towards bit 31, which
       drives ``status_data``
   * - Synchronisers
     - Every stage is an ``sg13g2_dfrbp_1`` named ``sync_ff0`` or ``sync_ff1``
       in a ``sync_cell``, or ``sync_ff2``, the third stage of a reset
       synchroniser. They must stay dont-touch and out of the chains.

The status word holds the count of packets (bits 31 to 16) and of flits
(bits 15 to 0) that the switch has forwarded since the router-domain reset,
each wrapping at 16 bits. A packet counts when its tail flit leaves the
switch. A one-cycle ``status_request`` pulse loads it, and ``status_valid`` is
then high for the 32 cycles in which ``status_data`` shows it, most
significant bit first. ``status_valid`` rises at the ``clk`` edge that samples
the request, and the word holds the counts as they stood before that edge. A
request while ``status_valid`` is high is ignored.


Scan ports
----------

In shift mode the tester drives ``test_clk`` and ``scan_in`` and strobes
``scan_out``. ``test_mode`` and ``scan_en`` stay at 1 while the chains shift,
so the shift constraints (``router_shift.sdc``) hold them by case analysis
and give them no budget. The change of ``scan_en`` between shifting and
capture is not timed, because no capture mode is constrained.

Every scan port's budget counts from the rising edge of ``test_clk`` as it
arrives at the registers. Before the clock tree that is the ideal edge.
After it, ``at_mean_arrival`` of the sign-off SDC helper takes the register
clock pin nearest the mean arrival at each corner as the reference pin, as
the specification's port budgets require. The maxima are 20% of the 20 ns
shift period.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 12 42

   * - Port
     - Constraint
     - Min
     - Max
     - Reference
   * - ``scan_in``
     - input delay
     - 0.1 ns
     - 4.0 ns
     - ``test_clk`` rising, at the mean register arrival; driven by
       ``sg13g2_buf_4``
   * - ``scan_out``
     - output delay
     - 0.0 ns
     - 4.0 ns
     - ``test_clk`` rising, at the mean register arrival; 10 fF load

The specification allows an input minimum of at most 2% of the period
(0.4 ns) and asks for maxima of at least 20%, with an output minimum of at
most 0. The inputs' 0.1 ns therefore asks the block to hold 0.3 ns more
than the specification does, which leaves the tester room to drive early.

The tester works at the pins, so each figure moves by the mean arrival of
``test_clk``, which changes with every clock tree. Take it from the final
block. On the tool's reorder run after the clock tree (placement
parasitics) it is 1.58 ns at the fast corner and 3.51 ns at the slow corner.
The tester cannot tell the corner, so each window below is bounded by the
worse corner. T is a rising edge of ``test_clk`` at the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Tester event
     - Earliest
     - Latest
     - Derived from
   * - ``scan_in`` changes after edge T
     - T + 3.61 ns
     - T + 5.58 ns
     - minimum plus the slow mean, maximum plus the fast mean
   * - ``scan_out`` strobe of the bit launched at T
     - T + 19.51 ns
     - T + 21.58 ns
     - next edge less the maximum plus the slow mean, next edge plus the
       minimum plus the fast mean

The tester's own figures below are assumed, not measured, and you replace
them by those of the tester and board that you use.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Figure
     - Value
     - Status
   * - Edge placement accuracy of each tester edge
     - ±0.3 ns
     - assumed
   * - Skew between ``test_clk`` and a scan channel (board, probe card)
     - ±0.2 ns
     - assumed
   * - Pad delay difference between ``test_clk`` and a scan port, where
       the chip adds pads
     - ±0.2 ns
     - assumed
   * - Strobe setup and hold of the tester's comparator
     - 0.2 ns
     - assumed
   * - ``scan_in`` drive edge, in the middle of its window
     - T + 4.6 ns
     - assumed setting
   * - ``scan_out`` strobe, in the middle of its window
     - T + 20.55 ns
     - assumed setting

With these settings the ``scan_in`` window leaves 0.98 ns on either side,
of which the accuracy, skew and pad difference take 0.7 ns. The
``scan_out`` window leaves 1.03 ns on either side, of which the same
figures and the comparator take 0.9 ns. At a longer shift period the
maxima grow with it and the minima stay.

On the built tree the hold requirement of a scan-in link is the first
flop's late clock arrival less the reference register's early arrival,
plus 0.05 ns of hold uncertainty and the flop's hold time at ``SCD``
(about -0.09 ns for ``sg13g2_sdfrbpq_1`` at the fast corner). For a first
flop at the mean this is the 5% derate on the whole insertion delay, about
0.17 ns at the fast corner, because OpenSTA gives an input delay with a
reference pin no reconvergence credit. The 0.1 ns minimum and the port
buffer (about 0.06 ns) meet it with about 0.04 ns to spare. A first flop
on a later branch gets hold cells from ``escan reorder``, and a chain that
begins with a falling-edge flop has half a period of margin.


Verification
------------

The smoke testbench (``blocks/router/tb``) places the router among four
link-partner models and an interface model, and checks every delivery against
a reference model of the packets sent. You run it at both sizes from the
repository root:

.. code-block:: sh

   make -f blocks/router/tb/bench.mk router-bench

Each run sends packets between every pair of ports, the U-turns and the
local loopback included, with random lengths, gaps and credit and
``ni_rx_ready`` back-pressure. It then:

1. holds one link partner out of reset at the start and checks that nothing
   is sent to it, then lowers two partners' ``link_out_ready`` for one to
   eight cycles, 16 times in mid-traffic, and checks that nothing is
   launched on them while it is low,
2. resets the interface alone in mid-traffic, with a message held on
   ``ni_tx`` across the release,
3. resets the router alone in mid-traffic, with a probe packet presented
   across the release while ``link_ready`` must stay low,
4. sends traffic while every output holds back its credits and
   ``ni_rx_ready`` for 400 cycles, so that all buffers and crossings fill,
5. reads the status word and compares its counts with the traffic since the
   router reset,
6. asserts both reset pins in test mode and checks that neither reaches the
   logic.

Every packet must arrive once, complete, in order and at the port that its
destination selects. A packet that the reset table drops never arrives (the
probe, or a message cut on ``ni_tx``). Where the bench cannot tell on which
side of a reset's E2 a packet was committed or forwarded, the packet may
arrive or be missing, but never partial at the interface. The bench also checks the credit limit of each downstream channel,
the stability of ``ni_rx`` while a word waits, ``link_ready`` and
``ni_tx_ready`` after each release, and a watchdog of 60,000 cycles.

Results of ``make -f blocks/router/tb/bench.mk router-bench`` on this RTL:

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Size
     - Run
     - Verdict
     - Delivered
     - Dropped by resets
     - Cycles
   * - Full
     - ``+seed=1``
     - pass
     - 819
     - 82
     - 4,631
   * - Full
     - ``+seed=2 +ni_period_ns=3.7``
     - pass
     - 851
     - 50
     - 4,851
   * - Full
     - ``+seed=3 +ni_period_ns=9.1``
     - pass
     - 802
     - 99
     - 6,912
   * - Full
     - ``+seed=4 +ni_period_ns=5.3``
     - pass
     - 826
     - 75
     - 4,637
   * - Full
     - ``+seed=5 +ni_period_ns=6.5``
     - pass
     - 808
     - 93
     - 6,531
   * - Reduced
     - ``+seed=1``
     - pass
     - 884
     - 17
     - 4,289
   * - Reduced
     - ``+seed=2 +ni_period_ns=3.7``
     - pass
     - 879
     - 22
     - 4,567
   * - Reduced
     - ``+seed=3 +ni_period_ns=9.1``
     - pass
     - 883
     - 18
     - 6,141
   * - Reduced
     - ``+seed=4 +ni_period_ns=5.3``
     - pass
     - 883
     - 18
     - 4,567
   * - Reduced
     - ``+seed=5 +ni_period_ns=6.5``
     - pass
     - 883
     - 18
     - 5,555

The bench also passed seeds 10 to 60 of the full block with ``ni_clk``
periods drawn between 2.5 and 12 ns, seeds 5 to 40 of the reduced block at
``ni_clk`` periods of 3.3, 5, 7.7 and 12 ns, and seeds 41 to 60 of the
reduced block with ``clk`` and ``ni_clk`` at 9.7 and 6.5 ns, 3 and 11 ns,
and 11 and 3 ns. A full block with ``NUM_VC = 3``, made by setting the full
bench's ``NUM_VC`` to 3, fails within 150 ns with a head flit inside a
packet, on this RTL and on the RTL before the resets were synchronised; it
was not traced. Seventeen single changes to the RTL, made by hand on the RTL
before the resets were synchronised, tripped each of the bench's checks
between them; they were not repeated on this RTL.

The FIFO bench (``blocks/router/tb/fifo_tb.sv``, ``make router-bench-fifo``)
drives one crossing FIFO with packets of one to four flits, closes the writer
in mid-packet about once in 200 cycles, and checks that every committed
packet is read whole and in order, that no dropped packet is read, and that
each synchronised Gray pointer changes one bit a cycle. It passed 144 seeded
runs at write and read clocks of 2.5 and 12 ns, 12 and 2.5 ns, 5 and 5 ns,
and 6.5 and 9.7 ns.

``signoff run signoff/router.toml --only design,bench,coverage,mutants``
passed on this RTL. The bench reached 373 of 373 lines and 133 of 133
branches, and caught 27 of 30 drawn mutants and 18 of 20 in control logic.
The survivors change the round-robin order of an arbiter, the reset of one
arbiter mask or the reset of one synchroniser stage, which the bench does
not observe.

The bench runs with zero delay, so it cannot see metastability, the Gray
coding of the pointers or the timing of the falling-edge paths. It does not
shift the scan chains, which exist only after stitching, and it measures no
throughput.
