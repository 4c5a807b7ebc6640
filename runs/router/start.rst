Router frozen start
===================

The frozen start is ORFS's ``3_3_place_gp.odb`` of the full-size router:
globally placed, every flop but the synchronisers replaced by its scan twin,
no chain stitched. Every stitcher starts from this one database. You rebuild
it with ``make router-start``, which reruns only when the content of one of
its inputs changes (``flow/stage.sh`` keeps the digest in
``build/router/stamps/start.sha``).

Record
------

Start of the registered link ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocators now read ``link_out_ready`` through a register (Router reset
crossings, section Setup at clk), so the RTL and the start changed. The
periods, floorplan and start inputs are otherwise those of the start of the
synchronised resets below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make -k -j6`` of the baseline's and the tool's whole pass's judge
       and sign-off targets and the two seed reruns' sign-offs, in a clean
       clone of commit ``0413ced`` with an empty ``build/`` (started
       20:10 UTC), start finished at 20:15 UTC
   * - Stamp digest
     - ``4492415c4543d806465361a26963f74fe49a1bc2df9884af49cf198b5fc02f92``
       (SHA-256 of ``build/router/stamps/start.sha``)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``13691db63cc3d02ef13152020390e86da50394f8dab3ecff8c074d06bf189aee``
   * - Core and die
     - unchanged (die 0 0 1686.72 1353.24 um)
   * - Cells, with and without buffers
     - 43,465 and 38,299
   * - Cell area, with and without buffers
     - 824,135 um2 and 783,463 um2
   * - Utilisation (cell area over row area)
     - 64.8% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,322 and 52

The four ``link_ready_q`` flops are in ``clk``, which now holds 5,838 flops
(``ni_clk`` 2,484). The stock stitcher still needs a limit of 531 for 16
chains (``stock_length_for_chains 16 531``), so ``chains.tcl`` is unchanged.
The picture below (``flow/picture.sh``) is of this start.

.. image:: start_placement.png

Start of the synchronised resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchronisers were rebuilt and the crossing FIFOs now publish
committed entries one a cycle (Router reset crossings), so the RTL and the
start changed. The periods, floorplan and flow settings are those of the
start at clk 9.7 ns and ni_clk 6.5 ns below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make -k -j4`` of the baseline's and the tool's whole pass's judge
       and sign-off targets in a clean clone of commit ``dca971b`` with an
       empty ``build/`` (started 09:24 UTC), start finished at 09:31 UTC
   * - Stamp digest
     - ``f740341537b7ec53158c73c1697736d4b438bb367e31a920adfb176de2647cbc``
       (SHA-256 of ``build/router/stamps/start.sha``)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``dc9df571f44ee45caa127003227fca5ad66c27d68b452bb94e18b54f3dbeaef5``,
       the same as that of a start built from commit ``7ff5885`` earlier in
       the same session, whose RTL and start inputs are the same
   * - Core and die
     - unchanged (die 0 0 1686.72 1353.24 um)
   * - Cells, with and without buffers
     - 43,987 and 38,392
   * - Cell area, with and without buffers
     - 828,061 um2 and 783,683 um2
   * - Utilisation (cell area over row area)
     - 65.1% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,318 and 52

The committed pointers add five scan flops in each domain, which now hold
5,834 (``clk``) and 2,484 (``ni_clk``) flops. At L = 530 the stock stitcher
builds ceil(5834 / 530) = 12 chains for ``clk`` and 17 in all, and the
baseline's stitch stopped on the extra port pair (FLW-0923). L = 531 gives
11 + 5 = 16, and every chain needs at least ceil(8318 / 16) = 520 flops, so
``chains.tcl`` now holds ``max_length 531`` (``stock_length_for_chains 16
531`` in the start record). The plain flops are the 40 stages of the FIFO
pointer synchronisers and the 12 of the four reset synchronisers. The
picture above replaced this start's; the starts below had the same
floorplan.

Start at clk 9.7 ns and ni_clk 6.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the 7.5 ns ni_clk release run the baseline missed ``clk`` setup by
0.021 ns at 9.5 ns and kept 7.8% of ``ni_clk``, so the committed periods
are now clk 9.7 ns and ni_clk 6.5 ns, one of three candidates of the clock
study run as complete flows side by side (Router rebuild for a fixed
baseline, section The 7.5 ns ni_clk release run). Synthesis and
timing-driven placement read the periods, so the start changed. Its other
inputs are those of the start at clk 9.5 ns and ni_clk 7.5 ns below; the
flow's repair changes of the same commits act after the start.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make -k -j5 full`` in a clean clone of commit ``f40baaa`` with an
       empty ``build/`` (started 14:49 UTC), start finished at 15:02 UTC
   * - Stamp digest
     - ``45515b9bb181adc15916b2e7e0f07a03c49f41dc4f963a9bf378dbdd506e9d51``
       (SHA-256 of ``build/router/stamps/start.sha``)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``296ce32232aa493859574960c2aedf8468c78d1e8aa60dc3167a83f19f9a2032``
   * - Core and die
     - unchanged (die 0 0 1686.72 1353.24 um, the same DIEAREA line)
   * - Cells, with and without buffers
     - 43,757 and 38,258
   * - Cell area, with and without buffers
     - 826,668 um2 and 782,288 um2
   * - Utilisation (cell area over row area)
     - 65.0% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,308 and 48

The domains hold 5,829 (``clk``) and 2,479 (``ni_clk``) flops, as before,
so L = 530 is still the smallest limit that gives exactly M = 16 chains
(11 + 5). Read from ``build/router/reports/ihp-sg13g2/router/base/start.txt``
of that run. ``report_dft_plan`` on this start, in the baseline's
``dft_plan.rpt`` of the second make at commit ``70d4694`` (Router rebuild
for a fixed baseline, section The first make at 9.7 and 6.5 ns), gives 16
chains (ten of 530 flops, one of 529, four of 496 and one of 495), and the
stitch step traced all 16 from ``scan_in[k]`` to ``scan_out[k]``
(``stitch: 16 chains, 8308 of 8308 scan flops, lengths 495 to 530``). Its floorplan is that of the start above.

Start at clk 9.5 ns and ni_clk 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Superseded by the start above when the periods moved to 9.7 and 6.5 ns.

The 9.5 ns release run left ``ni_clk`` with 10.3% of its 8.0 ns period to
spare, so ``ni_clk`` is now 7.5 ns (Router rebuild for a fixed baseline,
section ni_clk at 7.5 ns). Synthesis and timing-driven placement read the
period, so the start changed. Its other inputs are those of the start at
clk 9.5 ns below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make -k -j5 full`` in a clean clone of commit ``3e8101c`` with an
       empty ``build/`` (the 7.5 ns ni_clk release run), start finished at
       08:55 UTC
   * - Stamp digest
     - ``fa7f59f24c770afce38e367ae51dcac6e1ca627643393ec00c7a32e0131eedaa``
       (SHA-256 of ``build/router/stamps/start.sha``, which lists the
       SHA-256 of every input)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``054c4af74670f8db304b0773640aa147bcc6a06a35b2e1f9de5312495bdbcc2b``
   * - Core and die
     - core 18.24 18.9 1668.48 1334.34, die 0 0 1686.72 1353.24 (um)
   * - Placement and synthesis
     - ``PLACE_DENSITY 0.70``, timing-driven and routability-driven global
       placement, ``ABC_AREA 1``, ``ABC_CLOCK_PERIOD_IN_PS 5000``
   * - Cells, with and without buffers
     - 43,789 and 38,258
   * - Cell area, with and without buffers
     - 828,197 um2 and 782,288 um2
   * - Utilisation (cell area over row area)
     - 65.1% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,308 and 48

The domains hold 5,829 (``clk``) and 2,479 (``ni_clk``) flops, as before,
so L = 530 is still the smallest limit that gives exactly M = 16 chains
(11 + 5). Read from ``build/router/reports/ihp-sg13g2/router/base/start.txt``
of that run.

Start at clk 9.5 ns
~~~~~~~~~~~~~~~~~~

Superseded by the start above when ``ni_clk`` moved to 7.5 ns.

The release 1.0 run's clock study showed that the baseline also meets
functional timing at ``clk`` 9.5 ns (Router rebuild for a fixed baseline,
section Release 1.0 run), so ``clk`` is now 9.5 ns, with ``ni_clk`` at
8.0 ns. Timing-driven placement reads the period, and the flow's layer
parasitics now price TopMetal1 (same record, section Changes after the
release 1.0 run), which the placer's timing reads too, so the start changed.
Its other inputs are those of the release 1.0 start.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make full`` in a clean clone of commit ``489d3ea`` with an empty
       ``build/`` (the 9.5 ns release run)
   * - Stamp digest
     - ``ef99cfd695820276d4556220d99951b7a38a0a300a66cc8b34f3bc6209daa9ab``
       (``build/router/stamps/start.sha``, which lists the SHA-256 of every
       input)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``2c3801a8379232a3a113005c1373340fdb572ecb970e38d4243636b97d0d84ce``
   * - Core and die
     - core 18.24 18.9 1668.48 1334.34, die 0 0 1686.72 1353.24 (um)
   * - Placement and synthesis
     - ``PLACE_DENSITY 0.70``, timing-driven and routability-driven global
       placement, ``ABC_AREA 1``, ``ABC_CLOCK_PERIOD_IN_PS 5000``
   * - Cells, with and without buffers
     - 43,821 and 38,258
   * - Cell area, with and without buffers
     - 828,236 um2 and 782,288 um2
   * - Utilisation (cell area over row area)
     - 65.1% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,308 and 48

The domains hold 5,829 (``clk``) and 2,479 (``ni_clk``) flops, as on the
release 1.0 start, so L = 530 is still the smallest limit that gives
exactly M = 16 chains (11 + 5). Read from ``build/router/reports/
ihp-sg13g2/router/base/start.txt`` of that run.

The picture above, of the 7.5 ns ni_clk start, shows the same floorplan: the ten SRAMs
in one column at the left edge, each port's pair facing across its own
channel, and the logic to their right.

Release 1.0 start
~~~~~~~~~~~~~~~~~

The first release run's baseline missed functional setup at ``clk``
10.5 ns while the clock study's 10.0 ns candidate of the same run met it
(Router rebuild for a fixed baseline, section First release run), so
``clk`` is now 10.0 ns, with ``ni_clk`` at 8.0 ns. Timing-driven placement
reads the period, so the start changed with it. Its other inputs are those
of the first release start. The flow after the start also changed (a setup
repair closing the post-route hook and the reorder's handling of a
buffered scan-out port), which does not reach the start.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make full`` in a clean clone of commit ``ffb4bac`` with an empty
       ``build/`` (the release 1.0 run)
   * - Stamp digest
     - ``91ad98b330c773dfc431aa96db792d98f953bcc3d26a056218e1af1884fc2b9e``
       (``build/router/stamps/start.sha``, which lists the SHA-256 of every
       input)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``3e640718fa2da8a2909bc707a7f8a2236592dec5ac7b75902bbbccf8e7de2838``
   * - Core and die
     - core 18.24 18.9 1668.48 1334.34, die 0 0 1686.72 1353.24 (um)
   * - Placement and synthesis
     - ``PLACE_DENSITY 0.70``, timing-driven and routability-driven global
       placement, ``ABC_AREA 1``, ``ABC_CLOCK_PERIOD_IN_PS 5000``
   * - Cells, with and without buffers
     - 43,618 and 38,258
   * - Cell area, with and without buffers
     - 824,253 um2 and 782,288 um2
   * - Utilisation (cell area over row area)
     - 64.8% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,308 and 48

The domains hold 5,829 (``clk``) and 2,479 (``ni_clk``) flops, as on the
first release start, so L = 530 is still the smallest limit that gives
exactly M = 16 chains (11 + 5).

The placement picture of the release 1.0 start is in the repository's
history at commit ``617cfd1``; the picture above replaced it.

First release start
~~~~~~~~~~~~~~~~~~~

The router's flow was rebuilt for a fixed baseline (Router rebuild for a
fixed baseline, in ``runs/router/rebuild.rst``), and the start changed with
it: a new floorplan with the SRAMs in one column at the left edge, the stock
flow's timing-driven global placement and floorplan timing repair back on
(``GPL_TIMING_DRIVEN`` and ``REMOVE_ABC_BUFFERS`` at their defaults), and the
clocks that the clock study chose (``clk`` 10.5 ns, ``ni_clk`` 8.0 ns), which
those timing steps read. The constraints' bound on the scan inputs, which
replaced a false path, also reaches timing-driven placement, so this start's
DEF differs from the study's 10.5 ns candidate start
(``e1d9eb1b...``). The sections below this one describe the earlier starts
and stay as the record of those runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - ``make full`` in a clean clone of commit ``8f30a1b`` with an empty
       ``build/`` (the first release run)
   * - Stamp digest
     - ``38a7a63913ae7adbcc85a66bfc73e3efd1dc36a66f25479879b516b5f3936f01``
       (``build/router/stamps/start.sha``, which lists the SHA-256 of every
       input)
   * - Database hash
     - SHA-256 of the DEF written from ``3_3_place_gp.odb``:
       ``0a5346150b98d441cea1ed3da1b6ab4180e2201b753af94fe59cff1a32b19fa6``
   * - Core and die
     - core 18.24 18.9 1668.48 1334.34, die 0 0 1686.72 1353.24 (um)
   * - Placement and synthesis
     - ``PLACE_DENSITY 0.70``, timing-driven and routability-driven global
       placement, ``ABC_AREA 1``, ``ABC_CLOCK_PERIOD_IN_PS 5000``
   * - Run time
     - about 9 minutes (synthesis 14 s, global placement without pins 97 s,
       global placement 7 min 4 s), beside the other runs of ``make full``
   * - Cells, with and without buffers
     - 43,355 and 38,258
   * - Cell area, with and without buffers
     - 821,941 um2 and 782,288 um2
   * - Utilisation (cell area over row area)
     - 64.6% (1,272,533 um2 of rows)
   * - Scan flops and plain flops
     - 8,308 and 48

The chain count and limit are as below: the domains hold 5,829 (``clk``)
and 2,479 (``ni_clk``) flops, so L = 530 is still the smallest limit that
gives exactly M = 16 chains (11 + 5). ``report_dft_plan`` on this start, in
the baseline's ``dft_plan.rpt``, gives 16 chains (ten of 530 flops, one of
529, four of 496 and one of 495), and the stitch step traced all 16 from
``scan_in[k]`` to ``scan_out[k]``: ``stitch: 16 chains, 8308 of 8308 scan
flops, lengths 495 to 530``.

The picture above, from the release 1.0 start, replaced this start's.

Earlier starts
~~~~~~~~~~~~~~

The start is deterministic: rebuilt after a change to the clock-tree
settings alone, it gave the same DEF hash. All figures below come from the
run of ``make router-start`` that wrote the
stamp digest ``1995e3cd5717ebea7165919582915ffe7770ac5c87d2c8e0d1cc6b6457074073``.

The SRAM supply crossing of commit ``ed71acb`` changed ``flow/pdn.tcl``, an
input of the start, so the start was rebuilt once more. That start has the
DEF hash ``3be1f4ec7a760e7cb4a0d23df60a4b95696bf136a7f90c870e70fa5b8efc2abf``
and the stamp digest ``ba9930198760ecae9ffeea5191231736cc461fe6420a11a735715cc5ddf229ed``,
and it is the one the stitch pass record and the last baseline runs start
from. Its cell figures were not measured again, so the tables below are
those of the start before it.

The design file's clocks (``target_ns`` of 5 ns against clocks of 10.5 and
8.5 ns) and the reset bound in ``router.sdc`` (10.5 ns, over the limit of
10 ns on an asynchronous input) were corrected after that, and both files
are inputs of the start, so ``make router-start`` rebuilt it once more. The
DEF hash came out unchanged,
``6acbd6273c18e5249b8984661bec9c66eb17838cb872e452efe893692a5437de``, with
the stamp digest
``a60e7d50109590dacb6516208ecc28f5567ee5129221dfc4ec3aa4277085b798``:
synthesis maps for a fixed 5 ns and placement is not timing driven, so
neither change reaches the start's netlist or placement. Every routed run
in the baseline record and the tool's routed record starts from this
rebuild.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Sources
     - commit ``48c0471``, with every input as committed; the stamp lists
       the SHA-256 of every input file
       (RTL, ``designs/router.json``, ``config.mk``, ``macros.tcl``,
       ``router.sdc`` and the flow hooks)
   * - Tools
     - OpenROAD 26Q2, Yosys 0.69+post, ORFS in ``$FLOW_HOME``
   * - Database hash
     - SHA-256 of ``3_3_place_gp.def`` written from the database by
       ``write_def`` (the DEF carries no date):
       ``6acbd6273c18e5249b8984661bec9c66eb17838cb872e452efe893692a5437de``
   * - Parameters
     - ``NUM_VC 2 FLIT_WIDTH 128 NUM_CHAINS 16 USE_SRAM 1``
   * - Core and die
     - core 18.24 18.9 1668.48 1300.32, die 0 0 1686.72 1319.22 (um)
   * - Placement
     - ``PLACE_DENSITY 0.70``, ``GPL_TIMING_DRIVEN 0``,
       ``GPL_ROUTABILITY_DRIVEN 1``
   * - Synthesis
     - ``ABC_AREA 1``, ``ABC_CLOCK_PERIOD_IN_PS 5000``,
       ``SYNTH_HIERARCHICAL 0``, ``REMOVE_ABC_BUFFERS 1``
   * - Seed
     - ``OR_SEED 1``; it reaches only the detailed router, so it has no
       effect on the start
   * - Run time
     - 3.7 minutes from RTL to ``3_3_place_gp.odb`` (synthesis 38 s, global
       placement 120 s)

.. list-table:: Frozen start, from ``build/router/reports/ihp-sg13g2/router/base/start.txt``
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, with and without ABC buffers
     - 31,849 and 28,483 (10 SRAMs aside)
   * - Cells at the start, with and without buffers
     - 39,441 and 38,258 (the buffers are the port buffers)
   * - Cell area, with and without buffers
     - 790,839 um2 and 782,253 um2
   * - SRAM area
     - 504,891 um2 (ten ``RM_IHPSG13_1P_64x64_c2_bm_bist``)
   * - Row area left after the SRAMs and their 40 um halos
     - 1,216,497 um2
   * - Utilisation (cell area over row area)
     - 65.0%
   * - Scan flops and plain flops
     - 8,308 and 48 (the synchroniser stages)

Core size
---------

Utilisation counts standard cells over the rows that remain once the rows
within 40 um of each SRAM are cut (``flow/tapcell.tcl``), so the halos cost
row area but carry no cells. The same step puts a placement blockage over
each halo, so that the global placer does not count it as free area. A trial start on a 1650 x 1266 um core gave
790,712 um2 of cells on 1,191,545 um2 of rows, 66.4%. For 65% the rows must
hold 790,712 / 0.65 = 1,216,480 um2, which is 24,935 um2 more: four more
rows across the 1650.24 um width (4 x 3.78 x 1650.24 = 24,952 um2). The
height became 1281.42 um (339 rows), and the frozen start came out at 65.0%.

The width is set by the SRAMs: two of them side by side (2 x 784.48 um) and
an 81 um gap. Ports 0 and 1 place their pair along the bottom and top
edges, pins facing in. Ports 2, 3 and 4 each stack their pair, pins up and
down, flush with the left, right and left edges in turn, so that vertical
routes always pass beside a block. The height between the edge rows is
shared out so that the two outer bands, where an edge SRAM and an inner
block face each other with their pins, get 1.4 shares each and the two
inner bands 0.6 each. ``blocks/router/flow/macros.tcl`` derives every
position from the core box, and ``flow/io_exclusions.tcl`` keeps pins off
the edge stretches that the SRAMs run along.

The picture of that floorplan was replaced by the first release start's
(above).

Clock periods
-------------

The clocks were set from placed timing on a trial start (RTL of commit
``bd2e6ab``, same floorplan), stitched by the stock step and resized by ORFS
(``3_5_place_dp.odb``). ``repair_timing -setup`` then ran at two targets in
a scratch session with placement parasitics at the slow corner, and 30%
port budgets.

.. list-table:: Worst arrival after setup repair, slow corner
   :header-rows: 1

   * - Target clk / ni_clk (ns)
     - clk, register to register
     - ni_clk, register to register
     - clk, from an input
   * - 8.0 / 7.0
     - 9.22 ns (slack -1.99)
     - 7.79 ns (slack -1.39)
     - 9.56 ns
   * - 9.0 / 8.0
     - 9.56 ns (slack -1.28)
     - 7.79 ns (slack -0.39)
     - 9.86 ns

The register-to-register arrivals stopped moving between the two targets,
so they are the limit of the stock repair on this netlist. With 0.2 ns of
uncertainty and 0.33 to 0.5 ns of setup, that is 10.1 ns for ``clk`` and
8.4 ns for ``ni_clk``. The first baseline ran at 10.0 ns and 8.5 ns, and
its repair after the tree stopped at -0.40 ns on ``out_busy_q[1]``, a
switch-allocation path, so ``clk`` is now 10.5 ns. The SRAM
read alone takes 5.15 to 5.35 ns at the slow corner (Liberty, before the 5%
derate), so even a front register placed beside its SRAM leaves no room
below about 6.5 ns.

The deepest input paths start at ``link_out_ready`` and ``link_out_credit``,
which feed switch allocation and the traffic counters in the same cycle:
7.2 ns of logic after the port. A 30% input budget (3.0 ns at 10 ns) would
leave 0.3 ns too little, so the port budgets are 20% of the period (2.1 ns
for ``clk`` and 1.7 ns for ``ni_clk``).

::

    Startpoint: link_out_ready[3] (input port clocked by clk)
    Endpoint: packet_count_q[15]$_DFF_PN0_
       2.700    2.700 ^ input external delay
       ...
      9.860    9.860 ^ packet_count_q[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Chain count and length
----------------------

The stock stitcher keeps each clock domain to its own chains and reads
every flop of the kit as rising, so it sees two domains. With a limit far
above the design's size, ``report_dft_plan`` on the frozen start builds one
chain per domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains at L = 530
   * - ``clk``, rising
     - 5,829
     - ceil(5829 / 530) = 11
   * - ``ni_clk``, rising
     - 2,479
     - ceil(2479 / 530) = 5

M is 16, the RTL's default. N = 8,308, so every chain needs at least
ceil(8308 / 16) = 520 flops. At L = 520 the stock builds 12 + 5 = 17
chains; L = 529 still gives ceil(5829 / 529) = 12. The smallest limit that
gives exactly 16 is L = 530, so ``blocks/router/constraints/chains.tcl``
holds ``chains 16`` and ``max_length 530``. ``flow/start_record.tcl``
repeats this search for every M from 4 to 32 on each new start.

The stock plan on the frozen start, from ``3_3_stitch.log`` of the
baseline:

::

    Number of chains: 16
    Scan chain 'chain_0' has 496 cells (496 bits)
    Scan chain 'chain_2' has 496 cells (496 bits)
    Scan chain 'chain_4' has 495 cells (495 bits)
    Scan chain 'chain_5' has 530 cells (530 bits)
    Scan chain 'chain_15' has 529 cells (529 bits)
    stitch: 16 chains, 8308 of 8308 scan flops, lengths 495 to 530

The stitch step traces every chain from ``scan_in[k]`` to ``scan_out[k]``
and stops the run if a chain is missing, longer than L, ends on another
port, or if stitching added a port.

The reduced configuration (``blocks/router/flow/reduced.mk``) has 1,542 scan
flops in two domains of 1,296 and 246. With M = 4, L = 432 gives
ceil(1296 / 432) + ceil(246 / 432) = 3 + 1 = 4 chains, and
ceil(1542 / 4) = 386 is within it.

Runs that failed on the way
---------------------------

The failures of the full baselines, some of whose fixes changed the start,
are listed in the baseline's record.

.. list-table::
   :header-rows: 1

   * - Run
     - Symptom
     - Cause and fix
   * - Automatic macro placement
     - ``[ERROR MPL-0003] There are no valid tilings for mixed cluster:
       root``
     - ``rtl_macro_placer`` found no arrangement of ten 784 x 64 um SRAMs
       with 40 um halos on a 1700 x 1400 um core. The SRAMs are now placed by
       ``macros.tcl``.
   * - First resizing after stitching
     - ``[ERROR RSZ-0169] Max cap for driver .../A_DOUT[9] ... is
       unreasonably small 0.000pF``
     - The SRAM Liberty gives ``max_capacitance : "6.4e-14"`` in a 1 pF
       unit. ``flow/sram_liberty.sh`` writes run-time copies under
       ``build/router/views`` with 0.064, and the SDCs set 64 fF on the pins.
   * - Resizing with dont-touch synchronisers
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       ...rst_n``, and ``ODB-0383`` skipped their supply pins
     - The dont-touch mark is set only while ``scan_replace`` and the
       stitchers run, and cleared before any repair or power connection.
   * - Pin placement on a stand-in with an edge SRAM
     - ``[ERROR GRT-0116] Global routing finished with congestion``, with
       overflow only at pins beside the SRAM
     - Pins are kept off the edge stretches along the SRAMs.
   * - Second baseline, legalisation right after the tree
     - ``DPL-0036`` on three input registers of port 1; the cells beside the
       top SRAMs stood at 100 to 117% of the row area once the tree was in
     - The rows just outside the top halos held 80 to 91% at
       ``3_5_place_dp`` against 60 to 76% at ``3_3_place_gp``: the tie cells
       of the SRAMs' BIST pins and the buffers that resizing puts at their
       pins land in the halo and are legalised into those rows. The halos
       were made placement blockages as well. The next run legalised after
       the tree with no failure, but the density beside the SRAM edges did
       not change, so the margin there stays thin.
   * - Setup repair on the trial start at 7 ns and 6 ns
     - ``repair_timing`` strung ten ``rebuffer`` cells on one path and
       stopped at -3.56 ns
     - The targets were far below the design's limit. The clocks were set
       from the arrivals at which repair stalls, as above.
