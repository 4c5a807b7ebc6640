electrum-scan user guide
========================

electrum-scan stitches the scan chains of your placed block and reorders them
once the clock tree is built. It runs inside OpenROAD on the open database, as
two passes of your OpenROAD-flow-scripts flow.

``escan stitch`` runs on the globally placed design. It reads the scan flops,
their placement and their clocks, and builds as many chains as your chain
specification asks for, each within the maximum length and within one flop
of the others. The flops behind one clock-gating cell stay together on one
chain, so neighbours share a clock branch and shift skew stays small. A
fixed-order segment moves only as a whole. Each chain shifts its falling-edge
flops first. A lockup latch is inserted wherever the chain passes to another
clock tree on the same edge, or from a rising to a falling flop of one tree.
The stitch connects the scan-data and scan-enable pins, drives your scan-out
ports and removes the tie cells that held those ports low. It uses no timing.

``escan reorder`` runs after clock-tree synthesis and before timing repair. It
reads the chains back from the netlist and checks them against the stitch's
SCANDEF. It then reorders within each chain's clock sections, and between
chains in sections of the same clock, on the placement that the tree builder
left and the real clock arrivals. The scan endpoints are then timed in shift
mode at the slow and fast corners, and each link below the hold margin gets
delay cells on a net of its own. What it cannot fix is listed with its reason.

Dont-touch cells and nets stay exactly as they are. Each pass applies its
edits as one transaction and leaves your database either fully edited or
untouched. It writes a SCANDEF, a replayable change list and a report. On
the router (8,308 scan flops) a stitch took 29 s (Router: the stitch pass at
full size) and a reorder 199 s (Router: the reorder pass at full size).

.. table:: Cells and nets that the tool adds

   ==================  =====================================  =======  =============================================================
   Name                Cell                                   Pass     Purpose
   ==================  =====================================  =======  =============================================================
   ``escan_lockup_K``  ``lockup_cell``, default               stitch   lockup latch, ``GATE_N`` on the launching flop's clock net
                       ``sg13g2_dllrq_1``
   ``escan_tie_K``     ``sg13g2_tiehi``, ``sg13g2_tielo``     stitch   holds a latch's ``RESET_B`` high, or the open scan pins of a
                                                                       flop off the chains low
   ``escan_hold_K``    ``hold_cells``, default                reorder  delay on a scan link that misses shift hold
                       ``sg13g2_dlygate4sd1_1`` to ``sd3_1``
   ``escan_cg_K``      the gate's master                      stitch   clone of a clock-gating cell
   ``escan_net_K``     net                                    both     new scan net, and ``escan_gclk_K`` the gated clock of a clone
   ==================  =====================================  =======  =============================================================

Where the room runs out, the chains are still built. A chain over its limit
and a spread of more than one flop are listed with their reasons. A
dont-touch flop that is already on a chain keeps both of its links, and the
chain is built around it. A dont-touch flop that is on no chain stays off
the chains.

Your flow
---------

The router's flow shows where the passes go. Its settings are in
``blocks/router/flow/config.mk`` and its hooks in ``flow/``.

.. table:: Scan steps in the flow

   ================  =================================================================  ==============================
   Stage             What runs                                                          Hook or setting
   ================  =================================================================  ==============================
   Floorplan         ``flow/scan_replace.tcl`` runs ``scan_replace``, leaving the       ``POST_FLOORPLAN_TCL``
                     ``SCAN_DONT_TOUCH`` registers plain
   Global placement  ``flow/post_global_place.tcl`` marks the ``SCAN_DONT_TOUCH``       ``POST_GLOBAL_PLACE_TCL``
                     registers dont-touch in the start
   Stitch            ``flow/stitch.tcl`` sources ``flow/escan_stitch.tcl``, checks the  ``STITCH_MODE=escan``, run by
                     chains, buffers the scan ports, clears the dont-touch mark         ``flow/variant.sh``
   Resizing          ``flow/pre_resize.tcl`` frees ``test_mode`` and ``scan_en``, so    ``PRE_RESIZE_TCL``
                     that the stock ``repair_design`` buffers the scan-enable net and
                     the nets that the stitch took over a Liberty limit, and sets the
                     repair parasitics (``flow/repair_parasitics.tcl``)
   Clock tree        the stock tree and detailed placement, with no repair              ``SKIP_CTS_REPAIR_TIMING = 1``
   After the tree    ``flow/post_cts.tcl`` reads the functional constraints, runs       ``POST_CTS_TCL``
                     ``flow/escan_reorder.tcl`` when ``ESCAN_REORDER`` is 1, then
                     ``repair_timing_helper`` and the channel legaliser
                     (``flow/legalise.tcl``)
   Global route      ``flow/pre_global_route.tcl`` sets the layers' capacity and        ``PRE_GLOBAL_ROUTE_TCL``
                     routes the stock step's legalisations through the channel
                     legaliser
   ================  =================================================================  ==============================

The stock flow repairs timing after the tree and only then calls
``POST_CTS_TCL``. A reorder there would strand the hold buffers that
repair put on the old links. You turn that repair off and let the hook run
it after the reorder. The stitch is a step of its own, so that the stock
stitcher and the tool start from one frozen placement. ``flow/variant.sh``
copies the start up to ``3_3_place_gp.odb``, runs ``flow/stitch.tcl`` as an
ORFS ``run`` step, puts the stitched database in its place and runs the stock
flow from resizing to the end.

A minimal fragment of your ``config.mk``, with ``ESCAN_ROOT`` the repository
and ``BLOCK_ROOT`` your block, follows. ``STITCH_MODE`` (``escan``, or
``stock`` for the stock stitcher) and ``ESCAN_REORDER`` (1 to reorder) are set
for each run::

    export ESCAN_FLOW_DIR = $(ESCAN_ROOT)/flow
    export POST_FLOORPLAN_TCL = $(ESCAN_ROOT)/flow/scan_replace.tcl
    export POST_GLOBAL_PLACE_TCL = $(ESCAN_ROOT)/flow/post_global_place.tcl
    export SKIP_CTS_REPAIR_TIMING = 1
    export POST_CTS_TCL = $(ESCAN_ROOT)/flow/post_cts.tcl
    export SCAN_DONT_TOUCH = *sync_ff*
    export SCAN_SPEC = $(BLOCK_ROOT)/constraints/chains.tcl
    export ESCAN_FUNC_SDC = $(SDC_FILE)
    export ESCAN_SHIFT_SDC = $(BLOCK_ROOT)/constraints/shift.sdc
    export SCAN_PORT_BUFFER = sg13g2_buf_1
    export CORNERS = slow fast

The package is loaded from the ``tool`` folder beside ``ESCAN_FLOW_DIR``.
``SCAN_DONT_TOUCH`` names the registers that stay plain and dont-touch, and a
pattern that matches nothing stops the flow (FLW-0901). ``SCAN_PORT_BUFFER``
goes on each scan port after stitching. The hooks give the tool
``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``, so put your macros' views in
``ADDITIONAL_SLOW_LIBS`` and ``ADDITIONAL_FAST_LIBS``. You build the start
with ``flow/start.sh CONFIG WORK_HOME`` and the stitched variant with::

    STITCH_MODE=escan ESCAN_REORDER=1 flow/variant.sh CONFIG WORK_HOME escan base stitch

Note that ``flow/post_cts.tcl`` also sets a hold uncertainty of 0.25 ns on
the SRAM clock pins (``*/A_CLK``), which the router's SRAM inputs needed.
Check that it suits your macros.

From resizing on, the hooks give repair the wire capacitance that
sign-off's extraction gave the router at each corner, about 17% above the
platform's nominal values at the slow corner and 8% below them at the fast
one, and a slew limit of 1.5 ns (``flow/repair_parasitics.tcl``). The
values were fitted on the routed router, and the corners must be named
``slow`` and ``fast``. Refit them with ``scripts/layer_capacitance.py`` on a
routed block of your own, since they depend on its layers' use
(Router reset crossings, section Setup at clk). The hook after the tree
sets them after the reorder, so the reorder's hold pricing reads the
nominal estimate that its margins were measured on.

If your macros stand in rows with logic between them, note that both hooks
legalise in a window one row lower than your lowest macro and 960 um wide,
so that no cell is moved over a macro into the next channel; only where
that leaves a cell unplaced do they use the wider window. On the router,
cells moved over the SRAMs made the nets that the detailed router left
shorted in the 9.7 and 6.5 ns release run, and none moved in the
channel-legaliser release run (Router rebuild for a fixed baseline,
sections Shorts over the SRAM column and The channel-legaliser release
run). The legalisations inside the stock antenna repair keep the stock
window. Set ``PRE_GLOBAL_ROUTE_TCL`` to ``flow/pre_global_route.tcl``, or
source ``flow/legalise.tcl`` and call ``escan_flow_wrap_legaliser`` from
your own hook. The first of these also sets the router's layer capacity,
so check it against your block.

Functional constraints
~~~~~~~~~~~~~~~~~~~~~~

The flow's functional constraints, which the repair steps read, hold
``test_mode`` and ``scan_en`` at 0. They also exclude all scan-data pins
(``SCD``) and the data inputs of all lockup latches. The kit's Liberty times
``SCD`` against ``CLK`` whatever ``SCE`` holds, so with ``scan_en`` at 0
alone the scan links would still be timed, and functional hold repair would
pad the late ones. In this mode ``SCE`` is 0 and each flop takes ``D``, so
these paths carry no function. Shift hold is then the reorder's job, and
sign-off judges both modes.

Before repair, the post-tree hook calls ``scan_check_functional_clocks``
(``flow/functional_clocks.tcl``) with your functional clocks. It stops the
step with FLW-0930 when the session's clocks are any others, for example the
test clock alone after the shift constraints were read, because repair would
then fix the wrong mode. ``escan reorder`` times the shift mode in a child
OpenROAD process and leaves your session on the functional constraints.

Options
-------

Inside OpenROAD you load the package with ``lappend auto_path
ESCAN_ROOT/tool`` and ``package require escan``. On a saved database,
``bin/escan`` runs the same commands in a fresh ``openroad -exit`` process.
It takes ``-db``, and ``-write_db`` for stitch, reorder and replay, and writes
the database only when the command succeeds. It exits with 0 on success, 1
on an input error or a failed check and 2 on an internal error.

.. table:: Options of the commands

   ======================  ======================  ==================================================================================
   Option                  Commands                Meaning
   ======================  ======================  ==================================================================================
   ``-spec FILE``          stitch, reorder, check  chain specification (required)
   ``-slow_liberty LIST``  stitch, reorder, check  Liberty of the slow corner, standard cells and all macros (required for stitch and
                                                   reorder)
   ``-fast_liberty LIST``  stitch, reorder, check  Liberty of the fast corner, likewise
   ``-out DIR``            stitch, reorder, check  folder for the results, created if missing (required for stitch and reorder)
   ``-scandef FILE``       reorder, check          SCANDEF of the chains as built (required)
   ``-previous FILE``      stitch                  SCANDEF of an earlier netlist
   ``-func_sdc FILE``      reorder, check          functional constraints
   ``-shift_sdc FILE``     reorder, check          shift constraints, required for reorder. ``check`` times shift mode only with them
                                                   and both Liberty lists
   ``-hold_margin NS``     reorder                 hold margin, default 0.05 ns
   ``-hold_margin_stage``  reorder                 margin in ns added for each clock stage that launch and capture do not share,
                                                   default 0
   ``-inner_order MODE``   reorder                 ``on`` (default) also orders the blocks of each section and the cells inside
                                                   each block, ``off`` runs the block moves alone
   ``-seed N``             stitch, reorder         seed of the tie-breaking order, default 1
   ======================  ======================  ==================================================================================

The same inputs and seed give the same result.

Chain specification
-------------------

The chain specification is a Tcl file evaluated in a safe interpreter that
knows only these commands. Any other command stops the run.

.. table:: Commands of the chain specification

   =======================================  ==================================================================================
   Command                                  Meaning
   =======================================  ==================================================================================
   ``chains COUNT``                         chain count (required)
   ``max_length FLOPS``                     maximum length of a chain in flops (required)
   ``scan_ports IN OUT``                    scan-in and scan-out ports, as bus names or lists, paired by index (required)
   ``scan_enable PORT``                     the port that drives the scan-enable pins (required)
   ``test_mode PORT``, ``test_clock PORT``  test-mode and test-clock ports, recorded in the report
   ``segment NAME ELEMENT ...``             a fixed-order segment, first element nearest the scan-in port. A pattern's matches
                                            go in order of their last bracketed index
   ``exclude PATTERN ?REASON?``             scan flops that stay off the chains, with your reason
   ``gating_order MODE``                    ``contiguous`` (default) or ``interleaved``
   ``clone_gates SPAN ?MIN_FLOPS?``         clone each clock gate whose flops spread over SPAN um
   ``lockup_cell MASTER``                   lockup latch, in place of the default
   ``tie_high_cell MASTER PIN``             tie cell of the latch reset, default ``sg13g2_tiehi L_HI``
   ``hold_cells MASTER ...``                hold cells, smallest first, in place of the defaults
   =======================================  ==================================================================================

The router's specification (``blocks/router/constraints/chains.tcl``)::

    chains 16
    max_length 531
    scan_ports scan_in scan_out
    scan_enable scan_en
    test_mode test_mode
    test_clock test_clk

    # The status word shifts out on status_data, bit 0 towards bit 31
    segment status {status_shift_q[*]*}

A port, pattern or segment element that matches nothing stops the run
before the first edit, as does a segment that names an excluded or non-scan
flop. The stock stitcher keeps clock domains apart. Where you compare with
it, choose L such that the sum of ``ceil(n/L)`` over its domains equals your
chain count.

Shift constraints
-----------------

The shift constraints give the test clock at the shift period, with
``test_mode`` and ``scan_en`` at 1, the derates of sign-off and the port
budgets. ``escan reorder`` and sign-off time the shift mode with them.
Sign-off times all hold checks in that mode, not only the scan links, so
you exclude only what shifting does not use and give each exclusion its
reason in a comment. The router's ``router_shift.sdc`` excludes two groups::

    # Unused functional inputs
    # With scan_en at 1 every scan flop takes SCD, so its functional D input is
    # not used while shifting. ...
    set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

    # The synchronisers are plain flops that shifting does not pass through,
    # and nothing observes their value in this mode: exclude their data inputs.
    set_false_path -to [get_pins -filter "lib_pin_name == D" *sync_ff*/*]

These are false paths inside one clock, which the timer cannot confirm.
Their evidence is the shift testbench, which drives the functional inputs at
random while it shifts and checks each bit.

The report
----------

Each pass writes ``COMMAND.rpt`` for you to read, ``COMMAND.json`` with the
same figures for scripts, ``COMMAND.scandef`` and ``COMMAND.changes.tcl``
into ``-out`` (COMMAND is ``stitch`` or ``reorder``). ``escan check`` writes
``check.rpt`` and ``check.json`` when you give it ``-out``.

The text report gives one line for each chain, with the first columns
below, and then the parts that follow them. Every chain over its limit and
every hold path left open carries a reason.

.. table:: Report items

   =============================================  ===================================================================================
   Item                                           Contents
   =============================================  ===================================================================================
   ``length``, ``units``                          flops on the chain, and the units (gating groups, segments, single flops) they form
   ``sections``                                   clock sections of the chain, listed below the chains with clock key and length
   ``latches``, ``hold``                          lockup latches and hold cells on the chain
   ``gate_changes``                               links between flops behind different clock gates
   ``cost_um``, ``manh_um``                       link-cost estimate and pin-to-pin Manhattan length of the chain
   ``over_limit``                                 the reason, for a chain over its limit
   Totals                                         the same figures for the block, with the counts of scan flops, excluded flops,
                                                  units, groups, segments, edits and clones
   Moves, Reorder cost                            (reorder) the changes that each search applied, the rounds, the ``-inner_order``
                                                  setting, and the searches' link cost before and after
   Hold margin                                    (reorder) both margins, the scan links counted by clock stages with each count's
                                                  margin, and every link that got hold cells
   Excluded scan cells, Gate clones, Split units  each flop left off the chains, cloning candidate and split unit, with its reason
   Removed hold cells, Kept hold cells            (reorder) hold cells deleted with the links that the new order removed, and those
                                                  that stayed on such a link, with the reason
   Open items                                     what stays open (next table)
   Shift-mode hold                                endpoints below zero by corner, slack and class, or a note that the command timed
                                                  nothing
   Run time                                       seconds for each step
   =============================================  ===================================================================================

.. table:: Open items

   ================  ===========================================  ==========================================================
   Kind              Listed when                                  Reason given
   ================  ===========================================  ==========================================================
   ``over_limit``    a chain is longer than ``max_length``        ``segment NAME has K flops``, ``N scan cells do not fit on
                                                                  M chains of L`` or ``units that cannot be split hold K
                                                                  flops``
   ``balance``       chain lengths spread by more than one flop   the units that force it
   ``forced_link``   a link in a segment needs a latch, a         the clock keys that the link joins, and why it has a latch
                     rising-to-falling link crosses trees, or a   or none
                     pinned dont-touch link keeps no latch
   ``hold``          reorder leaves a scan endpoint below the     its slack and ``dont-touch net``, ``dont-touch cell``,
                     hold margin                                  ``setup limit``, ``port budget``, ``scan-in port on
                                                                  its net`` or ``below the hold margin after N rounds
                                                                  of hold cells``
   ``dropped_name``  a name of the ``-previous`` SCANDEF is gone  ``not in the netlist``, ``no longer a scan cell`` or
                                                                  ``lockup latch of the earlier netlist, derived again``
   ================  ===========================================  ==========================================================

Shift-mode hold endpoints below zero are listed by class: ``scan_link`` (a
scan-data pin, a latch's data input or a scan-out port), ``port`` (any other
output port), ``functional_input`` (a flop's functional data input) and
``other`` (an SRAM input, for example). The reorder repairs scan links only.
The others stay with your flow's hold repair and with sign-off.

This excerpt comes from the unit test case ``oversize`` with the
specification ``oversize_segment`` (``tests/cases``), whose segment of 8
flops cannot fit on chains of 6::

    chain      scan_in          scan_out         length units sections latches  hold gate_changes    cost_um    manh_um  over_limit
    chain0     scan_in[0]       scan_out[0]           8     1        1       0     0            0       68.1      157.6  segment run has 8 flops

    Open items: 2
      over_limit chain0: segment run has 8 flops
      balance segment run (8): chain lengths range from 4 to 8 because these units cannot be split further

A run that stops on its input leaves your database untouched. Its message
starts with ``escan:`` and its Tcl error code is ``ESCAN INPUT CLASS``, with
CLASS one of ``option``, ``file``, ``spec``, ``name``, ``segment``,
``liberty``, ``sdc``, ``scandef``, ``state`` and ``changes``.

SCANDEF, change list and replay
-------------------------------

The SCANDEF holds only the ``SCANCHAINS`` section. DEF allows one partition
for each chain, so a physical chain is written as a sequence of pieces, with
a new piece at each change of clock key, at each lockup latch and around
each fixed segment. Piece K of chain C is ``chainC_K``, with its
``PARTITION`` named after its clock key (``u_clk_mux_rise``) and ``MAXBITS``
the maximum length. A fixed segment is ``ORDERED``. Other pieces are
``FLOATING`` but always listed in shift order, so a reader can take
positions from them. The stitch's SCANDEF is the input of ``escan
reorder``, and the reorder's describes the chains of your final netlist.

The change list is the pass's journal as a Tcl script, one primitive per line
(``net_create``, ``inst_create``, ``pin_connect``, ``inst_place`` and so on),
between a first line that names the design and its database units and a last
line that counts the edits. ``escan replay FILE`` checks the whole list
against your database before the first edit and then applies it. On the
database that the pass started from, it gives the same netlist and
placement::

    bin/escan replay -db 3_3_place_gp.odb -write_db replayed.odb build/scan/stitch.changes.tcl

A list made for another design or other database units stops before any
edit. Replay takes no Liberty and checks new masters against the LEF only.

There is no undo command. A failed check leaves the database as it was, and
an error during the apply undoes all edits of the pass. To take back a pass
that succeeded, you go back to the database it started from, which your flow
keeps. For the stitch that is ``3_3_place_gp.odb``. The reorder runs inside
the clock-tree step, which you rerun from ``3_place.odb``. Keep
``-write_db`` apart from ``-db``, since ``bin/escan`` does not check it.

Netlist drops
-------------

When the netlist turns over, you stitch the new one with ``-previous`` and
the SCANDEF of the earlier stitch. Flops that survive keep their chain and
their relative order. New flops go to their cheapest positions, and the
chains are rebalanced with the fewest moves, new units first. A unit whose
survivors sat on several earlier chains goes to the chain that holds most of
them. Names that the new netlist lacks, old lockup latches among them, are not
errors. They are listed as ``dropped_name`` open items, and the latches are
derived again.

Gate cloning
------------

``clone_gates SPAN ?MIN_FLOPS?`` divides each clock gate whose flops spread
wider or taller than SPAN um. The gate's flops are cut into regions by
recursive bisection, while both halves keep at least MIN_FLOPS flops (default
16). The region nearest the gate keeps it, and each other region gets a clone
on the gate's clock, enable and test-enable nets, placed at the centre of the
region's clock pins and legalised by the flow. Each region is then a gating
group of its own, so its flops still share one clock branch.

A gate stays whole when its gated clock drives anything but the clock pins
of chained scan flops, or when the gate, a net on its pins or one of its
flops is dont-touch. The report lists each candidate with its regions and
clones, or the reason it stayed whole (``drives other loads``, ``excluded
scan cell``, ``dont-touch``). Each clone adds a load to the enable and
test-enable nets for ``repair_design`` to buffer. The router's test-enable
net went from 38 loads to 273 (Router scan wire budget, section Gate cloning).

Gating order on arrays gated by entry
-------------------------------------

The gating rule has a cost where a register array is gated one entry at a time
and placement interleaves the entries. On the router, the two clock-crossing
FIFOs have 16 entries each, of 131 and 129 bits, with one gate per entry, and
each bit column holds all 16 entries in neighbouring rows. On an entry of the
injection FIFO the nearest flop of the same entry therefore lies 35 um away
(median), and the nearest flop of any entry 7.8 um (Router scan wire budget,
section Gate cloning). A chain that takes an entry contiguously crosses the
whole datapath once per entry, and no order of a contiguous group is shorter
than the spanning tree of its flops. The trees of the router's 38 gating
groups add up to 204,398 um (same record, section Cause, a pin-to-pin
estimate). That is about 85% of 241,009 um, the routed scan wire that lies
10% below the stock chains'. Cloning the gates by region does not change
this, because a region's tree cannot step through the flops of the other
entries.

``gating_order interleaved`` keeps each gating group whole on one chain but
lets its flops alternate with those of other groups in the same clock
section. That gives up what contiguous groups are for. The hold of an
interleaved link depends on the skew between two gated branches, which is
known only once the tree is built, so use it only where ``escan reorder`` or
your flow's hold repair with sign-off's derates follows.

The table gives the figures that you can weigh, from the router's 7.5 ns
ni_clk release run (Router rebuild for a fixed baseline, section The 7.5 ns
ni_clk release run; clk 9.5 ns, ni_clk 7.5 ns). The link-cost estimates
are the reorder's own cost after it ran on the built tree, from each run's
``4_1_cts.log``; the stock figure is the wire budget's on the same start.
The clones are those of ``clone_gates 150 16``, with whole blocks only.
Each percentage compares with the stock stitcher's figure in the same
column.

.. table:: Scan wire by gating order on the router, 7.5 ns ni_clk release run

   ======================================  ===================  ====================  ==========
   Chains                                  Link cost after      Routed scan wire      Scan links
                                           reorder                                    with hold
                                                                                      cells
   ======================================  ===================  ====================  ==========
   stock stitcher                          267,315 um (stitch)  242,099 um            none
   contiguous, whole blocks                309,957 um           326,999 um (+35.1%)   692
   contiguous, order inside blocks         287,320 um           303,142 um (+25.2%)   700
   contiguous, clones, whole blocks        299,134 um           318,642 um (+31.6%)   612
   interleaved, order inside blocks        219,760 um           502,825 um (+107.7%)  3,385
   ======================================  ===================  ====================  ==========

The interleaved order's link cost is 24% below the contiguous order's,
which is what you would give up for the gating rule. The hold cells on
its links between gated branches, five times as many as with contiguous
groups, and the routing they crowd are what you would pay for it: its
routed scan wire is twice the stock chains' and its cell area 4.0% above
the contiguous order's. In the 9.5 ns release run the stock flow's first
global route stopped on it with congestion (GRT-0116), with 3,631 hold
cells; in the release 1.0 run (clk 10.0 ns) it routed 487,269 um, 102.5%
above the stock chains. A review found that the reorder's hold term may
pull interleaved groups contiguous again (Design review, section Review
of an interleaved gating order).

Known limits
------------

- Where placement interleaves entries gated one at a time, contiguous groups
  cost more scan wire than the stock order (25.2 to 35.1% routed on the
  router's 7.5 ns ni_clk release run).
- ``escan stitch`` leaves Liberty's fanout, capacitance and slew limits to
  the ``repair_design`` that follows it. Run after repair, it would break
  them.
- ``escan reorder`` moves whole blocks (a gating group, a segment, the flop
  that launches into a lockup latch) and, with ``-inner_order on`` (the
  default), improves the order inside each block and among single cells.
  Its gains stay within what the gating rule leaves: in the router's
  7.5 ns ni_clk release run it cut its link cost from 315,360 um to
  309,957 um (-1.7%) with whole blocks only and to 287,320 um (-8.9%) with
  the order inside blocks (each run's ``4_1_cts.log``). It needs ``-shift_sdc``.
- Before the flow's hold repair, the reorder's shift-mode timing of the
  router listed 628 (slow) and 623 (fast) endpoints below zero that are not
  scan endpoints (7.5 ns ni_clk release run, the judged run's
  ``4_1_cts.log``); in an
  earlier run the worst of them were SRAM data inputs at the fast corner
  (Router: the reorder pass at full size). The reorder does not repair them.
- A design linked with its module nets (``link_design -hier``) is refused
  with a ``state`` error before any edit, since the edits connect flat nets
  only. Use a flat netlist (``SYNTH_HIERARCHICAL = 0``, as the router does).
- A clock root that follows every source in both polarities (a multiplexer
  of a clock and its inversion) is refused with a ``state`` error, since the
  edge of the scan cells behind it is not known.
- A rising-to-falling link across trees is built only where a segment forces
  it, and a pinned dont-touch link that needs a latch keeps none. Both are
  listed as ``forced_link``.
- The flow's stitch step counts all scan flops and stops with FLW-0924 when
  one is on no chain, so a specification with ``exclude`` runs through
  ``bin/escan`` or your own hook, not through ``flow/stitch.tcl``. The hooks
  also know the kit's scan, latch, delay and buffer cells by name.
- ``-previous`` has not been run on a netlist drop of a full-size block. The
  report does not yet count the surviving flops that changed chain or
  neighbour, which the specification promises.
- Gate clones add clock-tree wire. In the router's 7.5 ns ni_clk release
  run the run with clones routed clean, its detailed routing took 1 h
  14 min against 1 h 7 min for the judged run, and its routed scan wire
  (318,642 um, whole blocks only) was above the judged run's 303,142 um.
  Its cell area was 0.76% below the judged run's, and sign-off found one
  functional setup endpoint 0.354 ns short, from ``ni_clk`` into ``clk``,
  not traced. In the 9.5 ns release run its area was 0.67% below the
  judged run's and in the first release run 0.63% above.
- Once your flow has buffered a scan-out port, the port's net bears the
  port's name. ``escan reorder`` then keeps the chain's last cell before that
  port, and a hold cell there drives the port's own net. The reorder's link
  cost prices that last link from the buffer's output, so its estimate
  leaves out the wire from the last cell to the port buffer.
