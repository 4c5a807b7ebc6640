electrum-scan specification
===========================

electrum-scan stitches the scan chains of a placed block and reorders them
after clock-tree synthesis. It is a Tcl package that runs inside OpenROAD on
the open database, so it uses the session's OpenDB, OpenSTA and detailed
placer. You run ``escan stitch`` once on the globally placed design, before the
flow's own ``repair_design``, and ``escan reorder`` once the clock tree is
built, before post-tree timing repair. Every run plans its edits, checks them,
applies them as one transaction and writes four results: the edited database
(saved by the caller), a SCANDEF, a change list and a report.

This document is the reference for the commands, their inputs and results.
Tests are written from it.

Commands
--------

Inside OpenROAD, add the repository's ``tool`` folder to ``auto_path`` and
load the package::

    lappend auto_path /path/to/electrum-scan/tool
    package require escan

.. list-table::
   :header-rows: 1

   * - Command
     - Stage
     - Effect
   * - ``escan stitch``
     - after global placement
     - Builds balanced chains, inserts lockup latches, connects scan data,
       scan enable and the scan-out ports.
   * - ``escan reorder``
     - after clock-tree synthesis
     - Reorders within the stitched chains with the real placement and clock
       arrivals, adds hold cells, lists what stays open.
   * - ``escan check``
     - any stage, read-only
     - Traces every chain from its scan-in port, compares it with a SCANDEF
       and reports lengths, balance, latches and, with timing loaded, every
       shift-mode hold endpoint by class.
   * - ``escan replay``
     - any stage
     - Applies a change list to the database it was made from.

Options
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Option
     - Commands
     - Meaning
   * - ``-spec FILE``
     - stitch, reorder, check
     - Chain specification (required).
   * - ``-slow_liberty LIST``, ``-fast_liberty LIST``
     - stitch, reorder, check
     - Liberty files of the slow and fast corners, standard cells and every
       macro (required for stitch and reorder). Corners are known by the
       list they are given in, never by file names.
   * - ``-out DIR``
     - stitch, reorder, check
     - Folder for the results (required for stitch and reorder, optional for
       check). It is created if missing, and checked for writing before the
       first edit. Existing result files of the same command are
       overwritten.
   * - ``-scandef FILE``
     - reorder, check
     - SCANDEF of the chains as stitched (required).
   * - ``-previous FILE``
     - stitch
     - SCANDEF of an earlier netlist, to seed the chains after a netlist drop.
   * - ``-func_sdc FILE``, ``-shift_sdc FILE``
     - reorder, check
     - Constraints of the functional and shift modes. ``check`` takes both Liberty lists or neither, and times the
       shift mode only when both lists and ``-shift_sdc`` are given.
       ``-func_sdc`` is accepted by ``check`` and not used.
   * - ``-hold_margin NS``
     - reorder
     - Hold margin in ns of a link whose clock paths meet on one leaf net
       (default 0.05).
   * - ``-hold_margin_stage NS``
     - reorder
     - Hold margin in ns added for each clock stage that separates a link's
       launch and capture clock paths (default 0, which gives every link the
       margin ``-hold_margin``). See `Hold margin by clock stages`_.
   * - ``-inner_order MODE``
     - reorder
     - ``on`` (default) or ``off``. With ``off``, reorder runs its block
       moves alone, so every block keeps its inner order (see `Order inside
       blocks`_). Any other value is an ``option`` error.
   * - ``-seed N``
     - stitch, reorder
     - Seed of the tie-breaking order (default 1). The same inputs and seed
       give the same result.

Each ns option takes a finite number of zero or more. Any other value
(``-0.01``, ``abc``, ``Inf``, ``NaN``) is an ``option`` error with the
message ``escan: OPTION must be a non-negative number of ns, not 'VALUE'``,
raised before the first edit.

``escan stitch`` takes no SDC because it uses no timing. It runs before the
flow's ``repair_design``, which buffers every net that stitching takes over a
Liberty limit. ``escan reorder`` runs after the resizer and must keep every
net within the limits itself (see `Link cost`_).

The command-line wrapper ``bin/escan`` runs the same commands on a saved
database in a fresh ``openroad -exit`` process::

    bin/escan stitch -db START.odb -write_db OUT.odb -spec chains.tcl \
        -slow_liberty "a_slow.lib b_slow.lib" -fast_liberty "a_fast.lib b_fast.lib" \
        -out build/run

``-db`` is required. ``-write_db`` is required for stitch, reorder and replay,
and the database is written only when the command succeeds. The exit status is
0 on success, 1 on an input error or a failed check (with the message on
standard error and no database written) and 2 on an internal error or an
unsupported command.

Inside OpenROAD, ``escan stitch`` returns a dict with the keys ``scandef``,
``changes``, ``report``, ``json`` (the files written) and ``edits`` (the
number of primitives). ``escan check`` returns a dict with ``pass`` (1 or 0)
and, with ``-out``, ``report`` and ``json``.

Inputs
------

Every input is read and checked before the first edit. A failed check stops
the command with an error, and the database is left exactly as it was. The
error is a Tcl error whose message starts with ``escan:`` and whose error code
is ``ESCAN INPUT CLASS``, with CLASS from this table.

.. list-table::
   :header-rows: 1

   * - CLASS
     - Raised when
   * - ``option``
     - an unknown option, a missing required option or a bad value
   * - ``file``
     - an input file does not exist or cannot be read, or a result file
       cannot be written (see `Edits and the change list`_)
   * - ``spec``
     - the chain specification has a syntax error, an unknown command, a
       missing required command or a bad value
   * - ``name``
     - a name in the chain specification matches nothing: a port, an
       exclusion pattern or a segment element
   * - ``segment``
     - a segment names a non-scan cell or an excluded cell, names a cell
       twice, or shares a cell with another segment
   * - ``liberty``
     - a Liberty list is empty, a file does not parse, or a master used by
       the design's scan cells, the lockup latch, the tie cell or a hold cell
       is missing from either corner
   * - ``sdc``
     - an SDC file does not read
   * - ``scandef``
     - a SCANDEF does not parse, or (reorder, check) names an instance or
       pin that the database lacks
   * - ``state``
     - the design is not in the state that the command needs: stitch on a
       design whose scan-in ports already drive scan data pins, stitch on a
       design with an unplaced scan cell or a scan port without a placed
       pin, reorder on a design whose chains differ from the SCANDEF, a scan
       port net that is dont-touch and carries no pinned link, no scan cell
       at all, a clock root that follows every source in both polarities
       (see `Clock keys`_), or stitch, reorder or replay on a design linked
       with its module nets (``link_design -hier``), since the edits connect
       flat nets only
   * - ``changes``
     - a change list does not parse, or its first line names another design

Shortage of room is not an input error. Where the flops, a gating group or a
segment cannot fit within the maximum length, the chains are still built, and
each chain over its limit carries its reason in the report: ``segment NAME
has K flops``, ``N scan cells do not fit on M chains of L``, or ``units that
cannot be split hold K flops``. A unit longer than a fair share gets a chain
to itself, and the other cells are balanced among the other chains.

Names in a ``-previous`` SCANDEF that the netlist lacks are not errors (see
`Netlist drops`_).

Chain specification
-------------------

The chain specification is a Tcl file evaluated in a safe interpreter that
knows only the commands below. Any other command is a ``spec`` error.

.. list-table::
   :header-rows: 1

   * - Command
     - Required
     - Meaning
   * - ``chains COUNT``
     - yes
     - Number of chains M (a positive integer).
   * - ``max_length FLOPS``
     - yes
     - Maximum length L of a chain in flops. Must be at least 1.
   * - ``scan_ports IN OUT``
     - yes
     - Scan-in and scan-out ports. Each is a bus name (``scan_in``) whose bits
       ``scan_in[0]`` to ``scan_in[M-1]`` pair by index, or a list of exactly
       M port names. May be given once.
   * - ``scan_enable PORT``
     - yes
     - The port that drives every scan cell's scan-enable pin.
   * - ``test_mode PORT``
     - no
     - The test-mode port. Recorded in the report.
   * - ``test_clock PORT``
     - no
     - The test-clock port. Recorded in the report.
   * - ``segment NAME ELEMENT ...``
     - no
     - A fixed-order segment. Elements are instance names or glob patterns
       (``*``, ``?``). A pattern's matches are taken in ascending order of
       the last bracketed index in their names, then by name, and matches
       without a bracketed index follow in name order. A pattern also
       matches a database name whose brackets are escaped
       (``status_q\[3\]``). Each element must match at least one scan
       cell, and no element may be excluded. The first cell is nearest the
       scan-in port.
   * - ``exclude PATTERN ?REASON?``
     - no
     - Scan cells that stay off every chain. Must match at least one scan
       cell.
   * - ``gating_order MODE``
     - no
     - How the cells of a gating group are ordered on their chain:
       ``contiguous`` (default) or ``interleaved`` (see `Chain building`_).
       Any other value is a ``spec`` error. May be given once.
   * - ``clone_gates SPAN ?MIN_FLOPS?``
     - no
     - Clone each clock-gating cell whose scan cells spread wider or taller
       than SPAN um, one clone for each region (see `Gate cloning`_).
       SPAN is a number above zero, MIN_FLOPS an integer of at least 1
       (default 16), the fewest scan cells a region may hold. Anything else
       is a ``spec`` error. May be given once. Without it no gate is
       cloned.
   * - ``lockup_cell MASTER``
     - no
     - Lockup latch master, default ``sg13g2_dllrq_1``.
   * - ``tie_high_cell MASTER PIN``
     - no
     - Tie cell for the latch reset, default ``sg13g2_tiehi L_HI``.
   * - ``hold_cells MASTER ...``
     - no
     - Delay cells for hold repair, smallest first, default
       ``sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1``.

An example::

    chains 16
    max_length 375
    scan_ports scan_in scan_out
    scan_enable scan_en
    test_mode test_mode
    test_clock test_clk
    segment status {u_ni.status_shift_q[*]}
    exclude {u_dbg.*} "debug registers are observed by their own port"

Scan cells
----------

A scan cell is an instance whose master has a Liberty ``test_cell`` group in
both corners. Its scan-data, scan-enable and scan-out pins are the pins whose
``signal_type`` in the test cell is ``test_scan_in``, ``test_scan_enable`` and
``test_scan_out`` (or, where the test cell has no scan-out pin, the first
non-inverted output of the test cell). In the kit these are ``SCD``, ``SCE``
and ``Q`` of ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``, ``sg13g2_sdfrbpq_1``,
``sg13g2_sdfrbpq_2`` and ``sg13g2_sdfbbp_1``. Pin locations are the centres
of the pins' shapes in the placed database.

A master with a test cell in one corner and none in the other is not a scan
master. A master used by a scan cell that one corner lacks altogether is a
``liberty`` error.

Clock keys
~~~~~~~~~~

The clock of a scan cell is traced from its clock pin backwards through
buffers, inverters and clock-gating cells (Liberty
``clock_gating_integrated_cell``) to the tree root. The root is the first
other driver: a multiplexer output, another cell's output or a top-level
port. The edge is ``rise`` when the number of inversions on the way is even
and ``fall`` when it is odd. The root cell counts as an inversion when its
Liberty function is negative unate in every input in which it is unate (a
NAND or AND-OR-invert gate that synthesis made of a clock multiplexer). A
root whose inputs disagree is taken as non-inverting, and the run log says
so. Each input of a root is traced back through buffers, inverters and
clock-gating cells to its source, and a root must follow at least one source
in one polarity only. A root whose function follows every source in both
polarities (a multiplexer of a clock and its inversion) gives its cells an
edge that depends on the select, so the command stops with a ``state`` error
that names the root. A select that arrives in both polarities is normal,
since the clocks still arrive in one polarity each. The clock key is the pair (root, edge) and is
written ``ROOT_EDGE``, with ROOT the root's instance name or port name
(``u_clk_mux_rise``, ``test_clk_fall``).

Cells are on the same tree when their roots are equal. In shift mode every
tree is driven by the test clock through its multiplexer, so a chain crosses
a clock wherever two neighbours sit on different trees or edges.

Gating groups, segments and units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gating group is every scan cell whose clock trace passes through one
clock-gating cell, taking the nearest gate to the flop, of either edge.

A unit is the smallest set of cells that stays together on one chain:

- every gating group and every segment that share a cell are merged into one
  unit, repeatedly, so a unit is closed under both relations;
- a scan cell in no group and no segment is a unit of its own.

Inside a unit, each segment is an indivisible run in its stated order, and
the other cells are free. A unit that holds both edges is placed on one chain
as two runs: its falling-edge cells in the chain's falling part and its
rising-edge cells in the rising part (see `Lockup latches`_). A segment
that itself holds both edges keeps its order. A segment that crosses clock
keys is placed right after the section of its first cell, so only the
segment crosses. The report lists as ``forced_link`` every link inside a
segment that needs a latch, and every rising-to-falling link across trees
wherever it stands.

A unit longer than the chain target ``ceil(N/M)`` is split into the fewest
pieces that fit, only between segments and never inside one, and each split
is reported. A segment longer than the maximum length is not split: its chain
goes over the limit with the reason ``segment NAME has K flops``.

Gate cloning
~~~~~~~~~~~~

With ``clone_gates SPAN MIN_FLOPS``, clock-gating cells are cloned by region
after the scan cells, clock keys and gating groups are read and before units
are formed. A gate is a candidate when the bounding box of its gating
group's clock pins is wider or taller than SPAN. A candidate is cloned only
when

- its gated-clock output net drives nothing but clock pins of scan cells,
  and every one of those cells is on a chain (not excluded);
- neither the gate, nor any net on its pins, nor any of its scan cells is
  dont-touch.

A candidate that fails one of these stays whole and is listed in the
report's ``clones`` with the reason (``drives other loads``,
``excluded scan cell``, ``dont-touch``). Where more than one applies, the
first in that order is given. A gated-clock net that also reaches a port,
or an unconnected gate output, counts as ``drives other loads``. The box and
the conditions take every scan cell whose nearest gate is the candidate,
excluded cells included.

A candidate's cells are divided by recursive bisection. A region whose box
has a longer side above SPAN is cut across that side: its cells are sorted by
their clock-pin coordinate along the side, then by name, and the first
``floor(n/2)`` form the lower half. A region is cut only while both halves
keep at least MIN_FLOPS cells, and a square box is cut across its width.
Regions are numbered in the order the cuts
produce them (depth first, lower half first). The region whose clock-pin
centroid is nearest, in Manhattan distance, to the origin of the gate's
placed instance (the lower number on a tie) keeps the gate. Each other region gets a clone, with these edits:

- ``inst_create escan_cg_K MASTER`` with the gate's master, and
  ``inst_place`` of its origin at the region's clock-pin centroid, rounded
  to the nearest database unit, orientation ``R0``;
  the flow's detailed placement legalises it, as it does the lockup latches;
- ``pin_connect`` of each of the clone's input pins to the net on the same
  pin of the gate (clock, enable and test enable), for every input pin of
  the gate that is connected;
- ``net_create escan_gclk_K`` and ``pin_connect`` of the clone's
  gated-clock output to it;
- for each scan cell of the region, ``pin_disconnect`` of its clock pin and
  ``pin_connect`` of it to ``escan_gclk_K``.

Gates are visited in instance-name order and K counts up from 0 over all of
them, skipping any K whose instance or net name is already in use. A
candidate whose first cut would leave a half under MIN_FLOPS keeps one
region, gets no clone and is listed with one region, no clones and a null
reason. The edits go into the same journal as the
stitch's other edits, so an error undoes them with the rest, and they are in
the change list.

From then on each region is a gating group of its own: units, ordering,
``gate_changes`` and the SCANDEF treat a clone like any other gate, and the
gating rule holds for each clone's cells. Clock keys do not change, since a
clone has the gate's root and edge. A moved cell's ``cell(I,gate)`` is its
clone and its ``cell(I,clock)`` the new net, so a lockup latch after it
takes its gate pin from that net. The enable and test-enable nets gain one
load for each clone; like every other Liberty limit, their fanout is left to
the flow's ``repair_design``.

Dont-touch
~~~~~~~~~~

Dont-touch is read from the database (``dbInst`` and ``dbNet``
dont-touch flags). A dont-touch instance or net is never edited: no pin of a
dont-touch instance is connected or disconnected, and no pin is connected to
or disconnected from a dont-touch net.

- A dont-touch scan cell whose scan-data pin is already driven by another
  scan cell or a scan-in port stays where it is. Its two links are pinned and
  the chain is built around them. A pinned link that the lockup table says
  needs a latch keeps no latch, because its scan-data pin cannot move, and
  it is reported as ``forced_link``.
- A dont-touch scan cell that is not on a chain stays out of every chain and
  is listed in the report with the reason ``dont-touch``.
- A scan cell whose scan-out net is dont-touch can only end a chain where the
  port is on that net already (its ``pinned_next`` is then ``out:PORT``,
  whether or not the cell itself is dont-touch). Otherwise it is excluded
  with the reason ``dont-touch scan-out net``.
- A scan cell whose scan-data or scan-enable net is dont-touch is excluded
  with the reason ``dont-touch scan-data net`` or ``dont-touch scan-enable
  net``, unless that net already carries its pinned link.

Link cost
---------

The cost of a link from cell A to cell B estimates the routed wire that the
link adds. The scan-out pin of A already drives a functional net, so the cost
is the rectilinear distance from B's scan-data pin to the nearest point of a
rectilinear spanning tree of the pins of A's scan-out net. The tree is the
minimum spanning tree of those pins under the Manhattan metric, each edge
drawn as an L (horizontal first). A net with no other pin has a tree of one
point. Links from and to ports use the port's pin location. A link that
needs a lockup latch adds 20 um to its cost.

``escan stitch`` adds one scan-data load to each scan-out net and leaves
Liberty's fanout, capacitance and slew limits to the flow's following
``repair_design``. ``escan reorder`` keeps every net within the limits by
construction: the scan-data pin that it moves goes onto its new driver's
tap, the net that fed the old successor's scan-data pin ahead of that link's
hold cells (see `Order inside blocks`_). The tap may be the output of a buffer
that repair added. The pin that the tap fed leaves it, so no net gains a load.

The report gives both the cost total and the pin-to-pin Manhattan total of
every chain. The pin-to-pin length of a link is the Manhattan distance from
A's scan-out pin to B's scan-data pin.

Chain building
--------------

``escan stitch`` works on units in five steps. N is the number of scan cells
on chains and M the chain count.

1. Clustering. Constrained single linkage (the single-linkage scan clustering
   paper, Section II.B) merges the nearest units while a cluster stays within
   the target ``ceil(N/M)``. The distance between two units is the smallest
   pin-to-pin distance between their cells. Units of one clock key are
   merged first, then units of one tree, and units of different trees are
   never merged in this step.
2. Balancing. Geometry-based balancing (same paper, Section II.C) moves units
   along the line from the smallest cluster to the nearest cluster with room,
   until there are exactly M clusters. Units pass only between clusters of
   the same tree. Only when no such move is left does the smallest cluster
   join the nearest cluster with room for all of it, and a last pass swaps
   a minority tree's units for units of equal size from a cluster that
   already holds both trees, so that as few chains as the gating groups
   allow mix trees.
3. Exact repair. Moves and swaps of whole units between neighbouring
   clusters, and a dynamic programme over unit sizes where these stall, bring
   every length to ``floor(N/M)`` or ``ceil(N/M)``. Where the units allow no
   such split, the smallest spread found is kept and the report names the
   units that force it.
4. Port assignment. Each scan-in and scan-out pair is assigned to a cluster
   by minimum total distance from the ports to the cluster's nearest cells.
5. Ordering. Each chain is a directed open path from its scan-in pin to its
   scan-out pin, falling part first (see `Lockup latches`_). A
   nearest-neighbour start is improved by asymmetric 2-opt and Or-opt (moves
   of one to three units) over the 12 nearest candidates, then by moves and
   swaps of units between neighbouring chains that keep every length within
   one of the others. A unit's free cells are ordered inside it as a short
   path between the entry and exit that the outer order chooses.

With ``gating_order interleaved`` the units stay as they are, so
clustering, balancing, exact repair and splits are unchanged and every
gating group still goes whole onto one chain. Only the ordering differs:
each fixed run and each free cell of a unit is ordered on its own among the
other cells of its section, so cells behind different gates can alternate.
Runs stay indivisible, a unit that holds both edges keeps its falling cells
in the falling part and its rising cells in the rising part, and moves
between chains take only whole units. Note that this mode gives up what
contiguous groups are for: an interleaved neighbour sits on another clock
branch, so the hold of its shift path depends on the skew between gated
branches, which is known only once the tree is built. Use it only where
``reorder`` or the flow's hold repair follows with sign-off's derates. The
report counts these links as ``gate_changes``.

Chain lengths count scan cells only. Lockup latches and hold cells add no
bit.

Lockup latches
--------------

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Element
   * - same tree, same edge
     -
     - none
   * - rise
     - rise, other tree
     - lockup latch
   * - fall
     - fall, other tree
     - lockup latch
   * - rise
     - fall, same tree
     - lockup latch
   * - rise
     - fall, other tree
     - not built unless a segment forces it; then a lockup latch, with its
       hold fixed against the real skew and the link reported
   * - fall
     - rise, any tree
     - none

A lockup latch is the ``lockup_cell`` master with its active-low gate pin
(``GATE_N``) on the net at the launching cell's clock pin, its data pin on
the launching cell's scan-out net, its output driving the next scan-data pin
on a new net, and its reset pin (``RESET_B``) on a new net driven by its own
tie-high cell. Both new cells are placed at the launching cell's location and
legalised by the flow's detailed placement (stitch) or by the tool with every
other cell locked (reorder). New instances are named ``escan_lockup_K`` and
``escan_tie_K``, and new nets ``escan_net_K``.

Each chain therefore runs its falling-edge sections ahead of its rising-edge
ones, and crosses each tree as few times as balance allows.

After the links are planned, every net left without a load is deleted,
together with its driver where that driver is a tie cell or a cell with one
input and one output that is not dont-touch, until nothing changes. This
removes the tie cell and buffer that held each scan-out port low. A scan
cell left off the chains that is not dont-touch gets its open scan-data and
scan-enable pins tied low by a tie cell of its own (``escan_tie_K``,
``sg13g2_tielo``). A chain with no cells connects its scan-out port to the
scan-in port's net.

Reordering
----------

``escan reorder`` reads the chains back from the netlist and checks them
against ``-scandef``. It keeps each chain's sequence of clock sections and
its lockup latches. It reorders blocks within a section, and between chains
within sections of the same clock key, and the cells inside each block (see
`Order inside blocks`_), using the real placement and the real clock
arrivals. Timing uses two modes (``func`` and ``shift``) at the slow
and fast corners, propagated clocks, 5% early and late derates and placement
parasitics. The link cost adds the link's estimated hold shortfall at the
fast corner in shift mode.

The shift SDC is read as a sign-off session reads it after the clock tree:
the wire parasitics are estimated first and the Tcl variable
``::clock_tree_built`` is 1. A port budget that counts from the clock's mean
arrival at the registers (``at_mean_arrival`` of the sign-off SDC helper) is
then measured on the propagated tree. Read before the tree, such a budget
counts from the ideal clock edge, and every scan-in link would carry the
whole insertion delay as a hold requirement.

After the reorder, every scan endpoint (scan-data pins, latch data pins and
scan-out ports) is timed in shift mode at both corners. An endpoint below
its link's hold margin at either corner gets hold cells on a new net that
drives only its scan-data pin, until it reaches the margin at both corners
or shift setup slack runs out. At a scan-out port, the port keeps its net,
which may bear the port's name. The hold cell drives that net, and the
net's driver and its other loads move to the new net ``escan_net_K``. No
port ever leaves a net that bears its name while that net lives on, since a
Verilog netlist would then join the two nets into one. New cells are
legalised with every other cell locked. A path that cannot be fixed is
listed with its reason (a dont-touch net, a dont-touch cell, a setup limit,
a port budget, or a scan-in port on the scan-out port's net). At a
scan-out port, a dont-touch cell is one that has any pin on the port's net,
because that pin would have to move.

Order inside blocks
~~~~~~~~~~~~~~~~~~~

``escan reorder`` moves whole blocks first, then improves the order among the
blocks of each section and the order inside each block. A section is a
maximal run of consecutive scan cells of one chain that share a clock key and
have no lockup latch between them. A block is a maximal run of consecutive
scan cells of one chain, with no lockup latch between them, in which every two
neighbours are joined because they are cells of one segment, cells of one
unit (in the contiguous gating order only), or the two ends of a fixed link.
Units are formed from the chained cells as in `Gating groups, segments and
units`_, without the split of long units. A block lies in one section, except
where its neighbours change key without a latch (the falling and rising runs
of a mixed-edge group, or a segment that crosses keys). It then spans those
sections.

A fixed link is never changed. These links are fixed:

- a link into a scan cell that is dont-touch or whose scan-data net is
  dont-touch, a link out of a dont-touch scan cell, and a link whose
  driver's tap net is dont-touch;
- a link from a scan-in port or into a scan-out port whose net is
  dont-touch, and a link into a scan-out port whose net bears the port's
  name, since the port never leaves that net while it lives on;
- the link from a cell into the lockup latch that it launches;
- a link between two cells of one segment, and where a lockup latch stands
  between them, the links into and out of that latch.

An atom is a maximal run of cells of one block that are joined by a segment or
a fixed link. It keeps its cells and their order. Every other cell is an atom
of its own.

The work is done by three searches on the model's arrays:

1. Block moves take whole blocks to other places in their section, to other
   sections of the same clock key, and to other chains.
2. Section order changes the order of the blocks between fixed points of a
   chain.
3. Inner order changes the order of the atoms inside each block.

The block moves run once. The other two then run in rounds. A round runs the
section order on every chain and then the inner order on every block, chains
by index and blocks in chain order. The rounds stop after a round that applies
no change, or after 4 rounds. With ``-inner_order off`` only the block moves
run, so every block keeps its inner order, as a run for comparison needs.

**Block moves.** A block is movable when it lies in one section and neither of
its end links is fixed. Its near blocks are the first 24 other blocks met in
the lists of the 24 nearest cells of its clock key to each of its cells,
taking its cells in chain order and each list nearest first, by Manhattan
distance between scan-data pins, the lower cell id first on a tie. Cells of
blocks that span sections are left out of these lists. The movable blocks are
visited in an order shuffled by the seed, in up to 8 passes, and the search
stops after a pass that moves nothing. Each visit applies the change with the
largest gain above 1e-6 um among these:

- a move to just after or just before a near block, into a section of its
  own clock key, where the link that it lands in is not fixed and the section
  that it leaves keeps another block;
- a swap with a near block that is movable, of the same size and clock key,
  and not its neighbour.

A tie goes to the change found first, with near blocks in list order, the
place after a block tried before the place before it, and moves tried before
swaps. A block leaves its section, by a move or a swap, only where it holds
every chained cell of its unit, so a group that a latch or a split of a long
unit divides moves only within its section. A block goes to another chain
only where the length rules below also allow it.

**Section order.** The blocks of a chain between two anchors form a path with
the anchors fixed at its ends. Anchors are the scan ports, the lockup latches,
every block with a fixed end link and every block that spans sections.
The search uses Or-opt, which moves a run of one to three consecutive blocks
in their order to another place on the path, and 2-opt, which reverses a run
of consecutive blocks. A reversed block is passed through backwards, so 2-opt
takes only runs whose blocks are all made of single-cell atoms. A change that
would put a block into another section is refused.

**Inner order.** The atoms of each block of at least two atoms form a path
between the block's predecessor and its successor, which stay fixed. An atom
with a fixed link to the predecessor stays first, and an atom with a fixed
link to the successor stays last. The search uses Or-opt of one to three
consecutive atoms and 2-opt of runs of single-cell atoms. In a block that
spans sections, the atoms of an earlier section stay ahead of those of a later
one, and an atom that spans sections stays between them. In a block whose
cells are not all behind one gate (ungated cells count as a gate of their
own), a change is refused when it raises the number of runs that the cells of
any one gating group form on the chain. The runs are counted over the chain's
scan cells, so a latch does not end a run.

Section order and inner order both take the first improving change. The items
of the path (blocks or atoms) are queued in path order. The item at the head
of the queue is taken, and its changes are priced in this order: the 2-opt
changes that give its last and then its first cell a new successor and then a
new predecessor among that cell's candidates, then, for the runs of one, two
and three items that start at it in turn, the Or-opt changes that move the run
to just after a candidate of the run's first cell and then those that move it
to just before a candidate of the run's last cell. The candidates of a cell
are the 12 nearest cells of its own section (section order) or of its own
block (inner order), by Manhattan distance between scan-data pins, the lower
cell id first on a tie. They are tried in ascending link cost, only while the
candidate's link costs less than the link that it would replace (the cell's
present link at that end), and only where the candidate is an end cell of its
item. The first change that lowers the cost by more than 1e-6 um is applied,
and the items whose links changed join the back of the queue unless they are
queued already. A search ends when its queue is empty or after 20 visits for
each item of its path, whichever comes first.

**Cost.** A change is priced by the links that it adds less the links that it
removes, and a 2-opt change also prices the links inside the reversed run in
their new direction. The cost of a link from a driver D to a sink S is its
wire plus its hold term:

- the wire is the rectilinear distance from the input pin of S (a scan-data
  pin, a latch's data pin or a scan-out port) to the nearest point of the
  spanning tree of D's tap net, drawn as in `Link cost`_ without the pin that
  D's current link takes from that net. From a lockup latch or a scan-in port
  it is the Manhattan distance from the latch's output pin or the port;
- the hold term is 100 um for each ns by which the estimated hold slack (the
  arrival at D less the requirement at S) falls below the margin of the
  link from D to S (see `Hold margin by clock stages`_). The arrival at D
  is the shift-mode data arrival at the fast corner at the input of the
  first hold cell of D's current link, on the fast-corner hold path to that
  link's sink, or at the sink where the link has none. The requirement at S is the hold required time at the input pin of S at the fast
  corner. Both are timed once, before any change, and a link that lacks
  either has no hold term.

No lockup latch enters the cost, because no change adds or removes one.

**Chain lengths.** Section order and inner order keep every cell on its chain
and in its section, so they change no length. A block move between chains is
taken only where the giving chain keeps at least the shortest length of the
traced chains, and the receiving chain stays within both the longest traced
length and the maximum length L. A chain at L therefore takes no block, a
chain over L never grows, and the spread of the lengths never grows.

**Lockup latches.** Every lockup latch keeps its place in its chain and every
connection. The cell that launches into a latch stays the last cell before it,
because the latch takes its gate from that cell's clock net, which the tree
has balanced. The first cell after a latch can change, and the latch then
drives whichever cell of its capture section comes first. Section order and
inner order move no cell across a latch, and a block that holds only part of
its unit stays in its section, so a gating group that a latch divides is
reordered on each side separately and keeps its cells on each side. This
happens, for example, where a segment inside the group passes through cells of
another tree, so that the stitch put latches inside the segment, or where a
latch stands between the falling and rising runs of a mixed-edge group.

As a result, in the contiguous gating order no gating group gains a chain,
and a group that forms one run of its chain (or one falling and one rising
run, falling part first) keeps doing so. Every segment stays whole and
in its order. Every chain keeps its sequence of clock sections and its latches.
With ``gating_order interleaved``, only segments and fixed links join cells
into blocks, so the section order mixes the cells of different groups within
their sections as chain building does, while no cell of a group leaves its
chain. No change touches a dont-touch instance or net.

**Hold cells on changed links.** The cells on a link are the buffers,
inverters and delay cells that the chain trace passes between the driver's
output and the sink (see `Checking chains`_). The link's hold cells are those
counted back from the sink while each is an instance of a ``hold_cells``
master, is not dont-touch, and drives a net that is not dont-touch and has no
load but the next cell of the link or the sink. The driver's tap is the input
net of the hold cell nearest the driver, or the sink's own net where the link
has none. A sink that gets a new driver joins that driver's tap, so the cells
ahead of the tap, such as a buffer that repair added, stay with the driver.

When the new order removes a link, its hold cells are deleted with their
output nets, because they were sized for two cells that are no longer
neighbours. A link that the new order keeps keeps its hold cells, which were
added for that same pair. The hold repair of `Reordering`_ then times every
scan endpoint and adds cells where the new links need them. A cell of a
``hold_cells`` master on a removed link that is not one of its hold cells
stays where it is, on its driver's new link, and the report lists it with the
first of these reasons that applies: ``dont-touch``, ``dont-touch net``,
``drives other loads``, ``ahead of a cell that stays``. Note that
``escan stitch`` adds no hold cells, so the cells on a link come from an
earlier reorder or from the flow.

New hold cells are named ``escan_hold_K`` and their output nets
``escan_net_K``. K counts up from 0 and skips every name in use and every name
that the same run deleted.

**Determinism and run time.** Only the block moves use the seed. The other
searches visit chains, paths and queues in the fixed orders given above, so
the same inputs and seed give the same edits, SCANDEF, change list and report,
apart from the run times. These bounds keep each search linear in the cells,
the candidates and the passes, in line with the aim of a few minutes a pass at
30,000 cells:

.. list-table::
   :header-rows: 1

   * - Search
     - Candidates
     - Bound
   * - block moves
     - 24 near blocks of the same clock key
     - 8 passes
   * - section order
     - 12 nearest cells of the same section
     - 20 visits an item, and 4 rounds with the inner order
   * - inner order
     - 12 nearest cells of the same block
     - 20 visits an item, and 4 rounds with the section order
   * - hold repair
     - every scan endpoint
     - 4 rounds of timing

Hold margin by clock stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold margin of a scan link is ``-hold_margin`` plus
``-hold_margin_stage`` times the number of clock stages that separate the
link's launch and capture clock paths. The placement estimate does not
model coupling on clock nets, and that error falls on the part of the tree
that launch and capture do not share, so a link between distant branches
needs more margin than a link on one leaf net. The link's margin is used
wherever the reorder uses a hold margin: the hold shortfall in the link
cost, the hold cells after the reorder and the open items of endpoints left
below it. ``escan check`` uses no margin.

The clock path of a register (a scan cell or a lockup latch) is the list of
nets from the net at its clock pin (the ``GATE_N`` pin of a lockup latch) to
the net driven by its tree's root. It is traced as for the clock key (see
`Clock keys`_): a net whose driver is a buffer or an inverter continues at
that cell's input, and a net driven by a clock-gating cell continues at the
gate's clock pin. Each buffer, inverter and clock-gating cell on the way is
one clock stage. The root (a clock multiplexer, another cell or a port)
ends the path and is not a stage within its tree. Stages are counted from
the netlist alone, so they do not depend on timing, and they change only
where the reorder changes a link's neighbours.

The stages of a link from register A to register B are counted as follows.

- Where the two paths share a net, the common point is the first net on B's
  path that is also on A's path. Each side counts the stages between its
  register's clock pin and the common point, which is the position of the
  common net in its path with the register's own clock net at position 0.
  The link's stages are the larger of the two counts. Two registers on one
  leaf net have 0 stages. A capture flop three buffers below the net that
  clocks the launch flop has 3, and so has a link whose two sides each run
  through three cells to the common net.
- Where the paths share no net, A and B are on different trees. Each side
  counts every stage up to its root and one more for the root, and the
  link's stages are the larger count. A flop two buffers below one clock
  multiplexer linked to a flop four buffers below another has 5.
- A port link, from the scan-in port to the chain's first scan-data pin,
  from the chain's last scan cell or latch to the scan-out port, or from
  port to port on a chain with no cells, has no launching or capturing
  register and has 0 stages.
- A register whose clock pin is open has no clock path, and its links have
  0 stages.
- The gate pin of a lockup latch is on the launching cell's clock net, so the
  link into the latch's data pin has 0 stages. The link out of the latch
  counts the latch's path against the capture cell's like any other link.

Hold cells on a link are on its data path and change neither its registers
nor its stages. With ``-hold_margin_stage 0`` every link has the margin
``-hold_margin`` and the reorder gives exactly the result it gave before
the option existed.

The text report of ``escan reorder`` states both margins after the totals
and counts the scan links of the final chains by stages, one row for each
stage count that occurs, in increasing order, with that count's margin. It
then lists every link that received hold cells, in chain order, with its
endpoint, its launching register or port, its stages, its margin and the
number of its hold cells. Margins are given to 0.001 ns::

    Hold margin 0.050 ns plus 0.030 ns for each clock stage
    Scan links by clock stages
      stages   links  margin_ns
           0      12      0.050
           1       4      0.080
           3       2      0.140
    Links with hold cells: 1
      u_core.r_q[3]/SCD from u_core.r_q[2]: 3 stages, margin 0.140 ns, 2 hold cells

Every scan endpoint (scan-data pin, latch data pin and scan-out port) is one
link, so the link counts add up to the number of endpoints. The JSON gives
the same figures as ``hold_margin`` (see `Report`_).

Netlist drops
-------------

With ``-previous``, cells that survive keep their chain and relative order,
new scan cells go to their cheapest positions, and the chains are rebalanced
with the fewest moves, new units first. A unit whose survivors span several
previous chains goes to the chain that holds most of them (the lowest index
on a tie). Names in the previous SCANDEF that the netlist lacks,
old lockup latches among them, are reported and dropped. Latches are derived
again. The report counts the surviving cells that changed chain or neighbour.

Checking chains
---------------

``escan check`` traces every chain forward from its scan-in port through the
netlist: scan-data pins of scan cells, data pins of lockup latches, and
buffers, inverters and delay cells whose every load lies on the scan path,
until a scan-out port. It compares each chain with the SCANDEF (order, ports,
pieces, ``MAXBITS``, segment order) and checks the lockup table, each latch's
gate and reset connection, that every scan cell not excluded is on a chain,
the maximum length and the balance.

The check fails on any difference, on a chain over its limit or a spread of
more than one flop unless a segment or gating group forces it, and on any
shift-mode hold endpoint below zero when timing is loaded. Timing uses
propagated clocks, 5% early and late derates and placement parasitics. The
shift mode is timed in a separate OpenROAD process on a copy of the
database, as ``reorder`` times it, with the shift SDC read on the built tree,
so the session keeps its own Liberty, constraints and parasitics, and a
session timed in the functional mode can be checked. The process's files go
into the ``timing`` folder of ``-out``, or into a temporary folder that is
removed afterwards.
Scan-out ports are classed ``scan_link``. Without Liberty, the clock-dependent
checks are listed as not checked, and the check fails.

Edits and the change list
-------------------------

Every edit is a primitive in one journal. ``inst_create`` connects the new
cell's supply pins by the block's global-connect rules, and ``inst_delete``
drops them. ``pin_connect`` needs an unconnected pin, a net has at most one
driver, and supply pins and supply nets are never edited. The tool plans all edits, checks
them (no dont-touch instance or net is touched, every new master has slow and
fast Liberty, every new name is unused), and applies them. An error during
the apply undoes the journal in reverse, so the database is either fully
edited or untouched. The check also refuses a journal that leaves a port
on a net other than the one that bears its name while that net lives on,
because a Verilog netlist would join the two nets. In ``stitch`` and
``reorder`` this is an internal error and nothing is applied. In
``replay`` it is a ``changes`` error. The results are written after the apply. Where one of
them cannot be written (the ``-out`` folder has gone or a result path is a
folder), every edit of the run is undone, the result files that it wrote are
removed, and the command stops with a ``file`` error that names the folder.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Arguments
   * - ``net_create``
     - NET
   * - ``net_delete``
     - NET (the net must have no pin left)
   * - ``inst_create``
     - INST MASTER
   * - ``inst_delete``
     - INST (its pins are disconnected first by their own primitives)
   * - ``pin_connect``
     - INST PIN NET
   * - ``pin_disconnect``
     - INST PIN
   * - ``port_connect``
     - PORT NET
   * - ``port_disconnect``
     - PORT
   * - ``inst_place``
     - INST X Y ORIENT (database units, status PLACED)

The change list is the journal written as a Tcl script, one primitive per
line, each prefixed by the namespace ``escan::replay::``, between a first line
``escan::replay::begin DESIGN DBU_PER_MICRON`` and a last line
``escan::replay::end COUNT``. Comment lines start with ``#``. ``escan replay
FILE`` checks the whole list against the session's database before the first
edit, then applies it through the same journal. A list whose database units
differ from the session's is a ``changes`` error. Replay checks new masters
against the LEF only, because it takes no Liberty. Replaying the change list of
a run on the database that the run started from gives the same netlist and
placement.

``escan reorder`` applies its edits in batches, and its change list holds them
in the order applied. The first batch changes the links. It disconnects every
sink whose driver changed, in the new chain order with chains by index. Then,
for each of those sinks in the same order, it removes the hold cells of the
link that the sink left, nearest the sink first, each by ``pin_disconnect`` of
its input pin and its output pin, ``inst_delete``, and ``net_delete`` of its
output net. Last, it connects each of those sinks to its new driver's tap, in
the same order. The batches of the hold repair follow, and then one batch of
``inst_place`` that puts every new hold cell where legalisation placed it.

SCANDEF
-------

The SCANDEF is a DEF file holding only ``VERSION``, ``DIVIDERCHAR``,
``BUSBITCHARS``, ``DESIGN``, the ``SCANCHAINS`` section and ``END DESIGN``.
Instance names are escaped as in DEF (``\[`` inside a name that is not a bus
bit is not used by the tool; names are written as the database holds them).

A physical chain is written as a sequence of DEF chains, its pieces, in
chain order. A new piece begins at every change of clock key, at every
lockup latch, and before and after every fixed segment. A chain with no
cells is one piece from ``PIN`` to ``PIN`` with no ``PARTITION``. Piece ``K`` of chain ``C`` is named ``chainC_K``
(``chain3_0``, ``chain3_1``). Each piece has:

- ``+ PARTITION KEY MAXBITS L`` with KEY its clock key and L the maximum
  length;
- ``+ START`` the element that drives the piece's first scan-data pin:
  ``PIN scan_in[3]`` for the first piece, otherwise the boundary element
  (``escan_lockup_7 Q`` for a lockup latch, or the previous piece's last
  cell and its scan-out pin);
- ``+ ORDERED`` for a fixed segment, otherwise ``+ FLOATING``, followed by
  the piece's cells in shift order, each with ``( IN SCD ) ( OUT Q )``;
- ``+ STOP`` the element that the piece's last cell drives: ``PIN
  scan_out[3]`` for the last piece, otherwise ``escan_lockup_7 D`` or the next
  piece's first cell and its scan-data pin.

A FLOATING list is always written in the chain's physical order, so a
reader can take positions from it. FLOATING says only that a later reorder
may change that order. Consecutive pieces of one chain are joined by their
boundary: the STOP of one names the same element as the START of the next
(a lockup latch), or names the next piece's first cell while that piece's
START names the previous piece's last cell.

Report
------

Each run writes ``COMMAND.rpt`` (text) and ``COMMAND.json`` into ``-out``,
beside ``COMMAND.scandef`` and ``COMMAND.changes.tcl`` (COMMAND is
``stitch`` or ``reorder``; ``check`` writes ``check.rpt`` and
``check.json``). The JSON holds:

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``tool``, ``version``, ``command``, ``design``
     - identification
   * - ``spec``
     - ``chains``, ``max_length``, ``scan_enable``, ``test_mode``,
       ``test_clock``, ``gating_order``, ``clone_gates`` (null, or an
       object with ``span_um`` and ``min_flops``)
   * - ``totals``
     - ``scan_cells``, ``chained``, ``excluded``, ``chains``,
       ``min_length``, ``max_length``, ``lockup_latches``, ``hold_cells``,
       ``crossings``, ``cost_um``, ``manhattan_um``, ``units``,
       ``gating_groups``, ``segments``, ``edits``, ``gate_changes``,
       ``gate_clones`` (new clone instances), ``hold_cells_added`` and
       ``hold_cells_removed`` (hold cells that the run created and deleted)
   * - ``chains``
     - one object for each chain: ``name``, ``scan_in``, ``scan_out``,
       ``length``, ``units``, ``sections`` (list of ``clock`` and
       ``length``), ``crossings``, ``lockup_latches``, ``hold_cells``,
       ``cost_um``, ``manhattan_um``, ``gate_changes``, ``over_limit``
       (null or the reason)
   * - ``excluded``
     - ``instance`` and ``reason`` for each scan cell left off the chains
   * - ``clones``
     - one object for each candidate of `Gate cloning`_: ``gate``,
       ``cells``, ``regions``, ``clones`` (the new instance names, in K
       order) and ``reason`` (null, or why it stayed whole); an empty list
       without ``clone_gates``
   * - ``splits``
     - ``unit``, ``pieces`` and ``reason`` for each split unit
   * - ``open``
     - every open item: ``kind`` (``over_limit``, ``balance``,
       ``forced_link``, ``hold``, ``dropped_name``), ``object`` and
       ``reason``
   * - ``hold``
     - (reorder, check with timing) shift-mode hold endpoints below zero at
       each corner, with ``corner``, ``endpoint``, ``slack_ns`` and
       ``class`` (``scan_link``, ``port``, ``functional_input``, ``other``);
       ``null`` where nothing was timed
   * - ``hold_margin``
     - (reorder) ``base_ns``, ``stage_ns``, ``stages`` (one object for each
       stage count that occurs, in increasing order, with ``stages``,
       ``links`` and ``margin_ns``) and ``links`` (one object for each link
       with hold cells, in chain order, with ``endpoint``, ``launch``,
       ``stages``, ``margin_ns`` and ``hold_cells``, the list of its new
       instances); ``null`` for stitch and check
   * - ``moves``
     - (reorder) ``inner_order`` (``on`` or ``off``), ``block``,
       ``section`` and ``inner`` (the changes that each search of `Order
       inside blocks`_ applied), ``rounds`` (rounds run),
       ``bound_reached`` (searches that ended at their visit bound),
       ``links_changed`` (sinks whose driver changed), ``cost_before_um``
       and ``cost_after_um`` (the searches' cost of every link, hold term
       included, before and after them); ``null`` for stitch
   * - ``removed_hold_cells``
     - ``instance``, ``master`` and ``link`` for each hold cell deleted with
       its link, in change-list order; an empty list for stitch
   * - ``kept_hold_cells``
     - ``instance``, ``master``, ``link`` and ``reason`` for each cell of a
       ``hold_cells`` master that stayed on a removed link, in the order of
       the removed links in the change list and nearest the sink first; an
       empty list for stitch
   * - ``runtime_s``
     - seconds for each step and ``total``; reorder times the section and
       inner orders as the step ``inner``

``gate_changes`` counts the links between two scan cells whose nearest
clock-gating cells differ, a gated and an ungated cell included. Links to
ports are not counted, and a link through a lockup latch counts like any
other.

A chain's ``hold_cells`` counts the instances of a ``hold_cells`` master on
its links at the end of the run, those that kept links kept and those that the
run added alike. A link is written ``A -> B`` with the instance or port names
of its driver and sink (``u_a.q_reg[3] -> escan_lockup_2``), and a removed
link is named as it stood before the run.

The text report gives the same figures for a person: a header that names the
gating order and the cloning setting, one line for each chain, the totals,
each cloning candidate with its cells, regions, clones and reason, the open
items with their reasons and the run time by step. After the header, a
reorder report gives its searches in two lines, with the figures of
``moves`` and the costs in um to one decimal::

    Moves: 12 between blocks, 30 in section order, 41 inside blocks, 2 rounds, inner order on
    Reorder cost: 1234.5 um before, 1100.2 um after, hold priced at 100 um/ns

Ahead of the open items it lists the hold cells of removed links, one line
each, the kept ones with their reasons::

    Removed hold cells: 1
      escan_hold_0 (sg13g2_dlygate4sd1_1) on link f2 -> f1
    Kept hold cells: 1
      u_delay (sg13g2_dlygate4sd1_1) on link f5 -> f6: dont-touch

Both lists are given with a count of 0 when they are empty.
The reorder report also adds the hold margins of `Hold margin by clock
stages`_ after the totals.

Data model
----------

The tool reads the database once into arrays in the namespace
``::escan::model`` and the optimisers work on those arrays alone. They never
call OpenDB or OpenSTA inside their loops. Coordinates are in microns (Tcl
doubles).

.. list-table::
   :header-rows: 1

   * - Element
     - Meaning
   * - ``cells``
     - number of scan cells; ids are 0 to cells-1
   * - ``cell(I,name)``, ``cell(I,master)``
     - instance and master names
   * - ``cell(I,in)``, ``cell(I,enable)``, ``cell(I,out)``
     - scan-data, scan-enable and scan-out pin names
   * - ``cell(I,in_xy)``, ``cell(I,out_xy)``
     - ``{x y}`` of the scan-data and scan-out pins
   * - ``cell(I,clock_xy)``
     - ``{x y}`` of the clock pin
   * - ``cell(I,root)``, ``cell(I,edge)``, ``cell(I,key)``
     - tree root, ``rise`` or ``fall``, and the clock key
   * - ``cell(I,gate)``
     - nearest clock-gating instance, or empty
   * - ``cell(I,clock_path)``
     - net names of the clock path from the clock pin's net to the root's
       net (see `Hold margin by clock stages`_), empty where the clock pin is
       open
   * - ``cell(I,segment)``
     - segment name, or empty
   * - ``cell(I,tree)``
     - spanning tree of the scan-out net: a list of ``{x1 y1 x2 y2}``
       rectilinear segments (a point is a segment of zero length)
   * - ``cell(I,fanout)``
     - loads on the scan-out net
   * - ``cell(I,dont_touch)``, ``cell(I,excluded)``
     - 1 or 0; the reason of an exclusion is in ``cell(I,reason)``
   * - ``cell(I,pinned_prev)``, ``cell(I,pinned_next)``
     - for a dont-touch cell already on a chain: the id of the cell (or
       ``in:PORT``) that drives its scan-data pin and the id (or
       ``out:PORT``) that its scan-out drives, else empty
   * - ``design``, ``dbu``, ``spec``
     - block name, database units per micron, the chain specification as a
       dict
   * - ``id(NAME)``, ``cell(I,clock)``, ``cell(I,clock_pin)``
     - cell id by instance name; the net at the cell's clock pin (empty
       where it is open) and the clock pin's name
   * - ``scan_in_ports``, ``scan_out_ports``, ``scan_enable``,
       ``test_mode``, ``test_clock``
     - ports from the specification
   * - ``lockup_cell``, ``tie_high_cell``, ``tie_high_pin``, ``hold_cells``,
       ``max_fanout``
     - cells and limits in use
   * - ``segments``, ``gates``
     - segment names; clock-gating instances that drive scan cells, clones
       included
   * - ``clone(G,regions)``, ``clone(G,names)``
     - for each gate G that `Gate cloning`_ divided: its regions (each a
       list of cell ids, the gate's own region first) and its clones' names
   * - ``chains``, ``max_length``
     - M and L
   * - ``port(C,in)``, ``port(C,out)``, ``port(C,in_xy)``, ``port(C,out_xy)``
     - port pair C as the specification lists it
   * - ``segment(NAME)``
     - ordered list of cell ids
   * - ``units``, ``unit(U,cells)``, ``unit(U,runs)``
     - unit count; a unit's cells; its fixed runs (each an ordered list of
       ids), the other cells being free
   * - ``chain(C,in)``, ``chain(C,out)``
     - ports of chain C, which is always port pair C; clusters are assigned
       to port pairs, and a chain may hold no cells
   * - ``chain(C,elements)``
     - the result: the chain in shift order, a list of ``{cell I}`` and
       ``{latch}`` elements, a latch standing between the two cells it joins;
       once the edits are planned, each latch element is ``{latch NAME}``

The edit planner turns ``chain(C,elements)`` into journal primitives, and the
SCANDEF and report writers read the same arrays.
