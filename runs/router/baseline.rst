Router baseline
===============

The baseline is the stock stitcher on the frozen start, followed by the rest
of the stock ORFS flow with its own repair steps, to a routed and filled
``6_final.odb``. You rebuild it with ``make router-baseline`` and judge it
with ``make router-signoff-baseline``. The stitch step
(``flow/stitch.tcl``, mode ``stock``) runs ``set_dft_config -max_length 530
-clock_mixing no_mix`` on the RTL's own ports, ``execute_dft_plan``, checks
the chains and buffers the scan ports. ``flow/variant.sh`` then hands the
database back to ORFS as ``3_3_place_gp.odb`` of the variant ``stock`` and
runs every step from resizing to the GDS.

The baseline and the tool's runs were routed to the end in the ninth runs
and rebuilt from committed files in the tenth and eleventh (sections Ninth
baseline, Tenth runs and Eleventh runs), with detailed routing stopped
after iteration 4. The violations left there fail sign-off's routing and
DRC checks. The baseline's complete sign-off is in section Eleventh runs.

Runs that failed on the way
---------------------------

Each of these stopped a full baseline run. The fix that followed is in the
committed flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Symptom
     - Cause and fix
   * - First baseline, clocks 10.0 / 8.5 ns
     - ``[ERROR DPL-0036] Detailed placement failed`` after post-tree repair,
       47 cells of port 1 and the injection FIFO left unplaced; setup had
       stopped at -0.40 ns
     - Equal bands had left 71 um between the top-left SRAM and port 4's
       block, both with pins facing into it. The bands now take 1.4 and 0.6
       shares (``macros.tcl``), and ``clk`` went to 10.5 ns.
   * - Second baseline
     - ``DPL-0036`` on three input registers of port 1 right after the tree
       was built
     - See the frozen start's record: halos became placement blockages.
   * - Third baseline
     - ``DPL-0036`` on 164 cells after post-tree repair, in the flop arrays
       of the interface
     - The tree builder had used ``sg13g2_buf_16`` throughout: 3,020
       buffers, 137,000 um2, beside the flop arrays, and 1,930 hold buffers
       followed. A legalisation window as large as the core then placed
       every cell but moved them 12.8 um on average, added 15% of
       wirelength and took setup from -0.44 to -3.83 ns, so that run was
       stopped. ``CTS_BUF_LIST`` now names the 4x and 8x buffers, and the
       post-tree legalisation window is 500 um.
   * - Fourth baseline
     - ``[ERROR GRT-0116] Global routing finished with congestion``, total
       overflow 2,456, 1,639 of it on Metal4
     - The SRAMs' Metal5 supply straps, one pair every 10 um, left no Metal5
       track over them, and Metal2 and Metal3 were derated by 0.65 and 0.5.
       Each SRAM now has two Metal5 pairs, and every layer was derated by
       0.3.
   * - Fifth baseline
     - ``GRT-0116`` again, total overflow 1,017, 681 of it on Metal4 over
       port 3's block
     - Nets between the two sides of an SRAM pair had no vertical layer
       over it. Signals may now use TopMetal1, and the horizontal layers are
       derated by 0.2. Global routing of the fifth run's ``4_cts.odb`` with
       these settings ended with no overflow in 20 s.
   * - Sixth baseline
     - The detailed router started from 33,956 violations, mostly Metal2
       shorts, and after 14 iterations still had 195, most of them Metal4
       shorts to the SRAMs' ``VDD!`` and ``VSS!`` columns
     - Wires had been routed in the 3 um gaps that the SRAMs leave between
       their Metal4 obstructions and supply columns. Signal Metal4 is now
       blocked over every macro, 1 um in from its edges, and Metal2 is
       derated by 0.5. Global routing of the sixth run's ``4_cts.odb`` with
       these settings ended with no overflow.
   * - Seventh baseline, and the tool's stitch-only run beside it
     - Global routing ended with no overflow and setup met at global route
       (0.051 ns worst slack on the tool's run, after 33 minutes of repair).
       Detailed routing fell from 25,127 violations to 458 after iteration
       10, then by about ten an iteration at five minutes each (tool's run:
       25,807 to 371 after iteration 10 and 345 after 11). Of the tool's
       371, 242 were on TopMetal1 (165 spacing, 77 shorts), 66 Metal4
       shorts and 55 on Metal5.
     - The kit's technology LEF gives TopMetal1 a pitch of 2.28 um with a
       width and spacing of 1.64 um each, so two wires on neighbouring
       tracks always break spacing, and global routing counts twice the
       capacity that exists. Both runs were stopped in the twelfth
       iteration, and detailed routing was stopped after iteration 10
       (``DETAILED_ROUTE_END_ITERATION`` of 10 in ``flow/variant.sh`` at
       commit ``c35f5ae``). The runs were finished from their own global
       routes with that setting. Commit ``990e339`` took the cap out again
       and gave TopMetal1 tracks at its real pitch (eighth baseline).
   * - Seventh baseline finished from its global route, with the cap
     - Detailed routing ended its eleven iterations with 458 violations
       (baseline) and 371 (tool's run), then found 39 and 54 antenna
       violations. Each antenna repair round reruns detailed routing with
       the same eleven iterations, up to five rounds. The tool's run ended
       its first round with 802 routing violations and 5 antenna
       violations left, and the baseline was at 896 in its first round's
       last iteration, when the runs were stopped at the end of the
       session.
     - The stalled violations make every antenna round as slow as the last
       iterations of the first route. Commit ``990e339`` gives TopMetal1
       tracks at 3.28 um, its width plus its spacing, before global routing
       (``flow/pre_global_route.tcl``), so that every track can hold a
       wire, and takes the iteration cap out. The antenna repair, part of
       the stock flow, is unchanged.

Eighth baseline
---------------

Commit ``990e339`` gave TopMetal1 tracks at 3.28 um before global routing,
with no derate on that layer, and let detailed routing run to the stock
flow's own iteration limit. The frozen start is unchanged (the tracks are
remade in ``flow/pre_global_route.tcl``, a global-route input).

Global routing was first judged on the seventh run's ``4_cts.odb``, with
``global_route`` alone in a scratch session (no pin access, no repair):

.. list-table::
   :header-rows: 1

   * - TopMetal1 tracks and derate
     - TopMetal1 capacity
     - TopMetal1 demand
     - Overflow
   * - 2.28 um, 0.3 (seventh baseline, in its flow run)
     - 75,533
     - 8,994
     - 0
   * - 3.28 um, 0.3 or 0.1
     - 48,233
     - 1,253
     - 3 (at the corners of the SRAM blocks)
   * - 3.28 um, none (committed)
     - 81,905
     - 14,527
     - 0

A 7.2 um global-route cell holds two or three TopMetal1 tracks at 3.28 um,
and a derate of 0.1 or more rounds most cells down to one track, which is
why the committed setting has none. A derate of 0.5 or 0.3 over the SRAMs
only (``set_global_routing_region_adjustment``, on the tool's
``4_cts.odb``) left an overflow of 4 and 6 and raised the wirelength by
11%, so it was not taken. The CUGR global router (``global_route
-use_cugr``) on that database left a wire overflow of 10,065 with or
without the region derate, so it was not taken either.

Then ``make -j4 router-baseline router-escan router-escan-reorder
router-reverse`` ran the four variants side by side from the stitch, and
the two seed reruns (``OR_SEED`` 2 and 3) were started by hand with
``flow/variant.sh ... stock_seedN stock route`` as soon as the baseline's
global route was written, ahead of the baseline's end, which their make
targets wait for.

.. list-table:: Global and detailed routing of the eighth runs, read from each variant's ``5_1_grt.log`` and ``5_2_route.tmp.log``
   :header-rows: 1

   * - Variant
     - Global-route stage
     - Flow's worst setup slack at global route (ns)
     - Hold buffers at global route
     - Detailed-routing violations after each iteration
   * - Baseline
     - 20:10.26
     - -0.452
     - 132
     - 24,121 > 7,110 > 6,353 > 357 > 97 > 55
   * - Seed 2
     - (copied from the baseline)
     - -
     - -
     - 24,121 > 7,110 > 6,353 > 357 > 97 > 55
   * - Seed 3
     - (copied from the baseline)
     - -
     - -
     - 24,121 > 7,110 > 6,353 > 357 > 97 > 55
   * - Reversed stock chains
     - 18:25.72
     - -0.145
     - 212
     - 24,113 > 6,934 > 6,340 > 406 > 149 > 92 > 90 > 90 > 38
   * - Tool, stitch only
     - 19:22.59
     - -0.276
     - 287
     - 25,512 > 7,674 > 7,026 > 494 > 151 > 60 > 54 > 54 > 12 > 11 > 11 > 9 > 9 > 7 > 7 > 7 > 6 > 6 > 6 > 6 > 6 > 5 > 5 > 5 > 5 > 5 > 5 > 4 > 4 > 4 > 4 > 4 > 3 > 11 > 11 > 4 > 4 > 4 > 4 > 4 > 4 > 10 > 4 > 4 > 4 > 4 > 4 > 7 > 7 > 7 > 7 > 5 > 5 > 5 > 10
   * - Tool, stitch and reorder
     - 20:30.22
     - -0.226
     - 143
     - 24,746 > 7,428 > 6,750 > 621 > 218 > 112 > 109 > 99 > 95 > 95 > 93

What the runs showed, as read at 2026-12-22 02:35 UTC:

- Every variant routed globally with no overflow, and the global-route
  stage took 18 to 21 minutes, against 33 to 57 in the seventh run. The
  flow's worst setup slack at global route is its own view, with its 0.05 ns
  margin, before extraction.
- Detailed routing fell below 100 violations within five iterations in the
  baseline, where the seventh run still had 458 after ten. From the fifth
  iteration on, the router's tile iterations ran mostly on one thread, for
  10 to more than 85 minutes each.
- Most of each variant's remaining violations lie over port 3's SRAM pair
  (x 1,200 to 1,400 um, y 600 to 800 um): TopMetal1 shorts and spacing,
  with a few Metal4 and Metal5 shorts near the SRAMs' edges. In the last
  report written by each run that was 38 of 55 (baseline, iteration 5), 81
  of 92 (reversed chains, iteration 5), 76 of 93 (tool with reorder,
  iteration 10) and all 5 (tool, stitch only, iteration 55); the others
  were Metal2 spacing over the logic near x 300 to 400 um, y 1,000 to
  1,100 um. In the tool's global
  route, 91 nets cross the middle of that pair on TopMetal1 between x =
  1,100 and 1,520 um, 87 of them logic nets between the rows above and below
  the pair and four SRAM control and address nets, and the guides put two
  TopMetal1 wires in almost every 7.2 um cell from x = 1,108 to 1,520 um.
  That is every track there is once the supply straps take theirs, on the
  only vertical layer over an SRAM.
- The seed reruns gave the same count as the baseline after every
  iteration that they finished, so ``OR_SEED`` made no difference in the
  first six iterations.
- The tool's stitch-only run reached 3 violations after its 33rd iteration
  and then swung between 3 and 11 up to the last iteration read.

Not fixed. A derate of TopMetal1 over the SRAMs overflows global routing
(see above), so the next step is to give the nets that cross port 3's pair
another way, in the macro placement (a frozen-start input, so a new start
and a new baseline), judged at global route before a full run.

Ninth baseline
--------------

Floorplan trials
~~~~~~~~~~~~~~~~

The eighth runs left their violations over port 3's SRAM pair, so other SRAM
placements were tried first, each as a new start judged at global route.
Each trial built a start as ``make router-start`` does, with a trial copy of
the SRAM placement script (and, for the upright SRAMs, of the power grid
script) in place of the committed one and the same core, then legalised it
and ran pin access, the flow's pre-global-route hook and global routing
with the flow's arguments. The scripts are in
``runs/router/floorplan_trials/``; these figures come from the same steps
run by hand in scratch folders, and ``trial.sh``, which strings them
together, was written after them and has not been run as a whole. No trial
feeds a make target.

.. list-table:: Floorplan trials at the start, no stitch and no tree
   :header-rows: 1

   * - SRAM placement
     - Utilisation
     - Wirelength of the placement (HPWL, um), from the pins / as the placer reported it
     - Global-route wirelength (um)
     - Nets over an inner SRAM, most over one, on TopMetal1 (Metal5)
     - TopMetal1 columns over SRAMs with 2 / 3 / 4+ nets
   * - Committed: inner pairs flat, flush left, right, left
     - 65.0%
     - 1,594,912 / 1,648,846
     - 3,049,452, no overflow
     - 125 (0), port 3
     - 84 / 0 / 0
   * - Inner pairs all flush left
     - 65.0%
     - 1,770,653 / 1,824,580
     - 3,334,392, no overflow
     - 107 (4)
     - 100 / 2 / 1
   * - SRAM 0 of every port in the left half, SRAM 1 in the right half
     - 76.8%
     - 1,426,023 / 1,484,638
     - 3,057,105, no overflow
     - 118 (0)
     - 80 / 4 / 0
   * - The same, right half's rows raised by half a band
     - 76.8%
     - 1,444,393 / 1,503,061
     - overflow: still in the extra iterations (18 of 30) when stopped
     - -
     - -
   * - Inner pairs upright, back to back, pins facing out
     - 65.9%
     - 2,715,347 / 1,773,826
     - 4,138,048, no overflow
     - 3 (347)
     - 0 / 0 / 0
   * - Port 3's pair upright, ports 2 and 4 as committed
     - 65.3%
     - 1,924,203 / 1,627,707
     - overflow: still in the extra iterations (14 of 30) when stopped
     - -
     - -

What the trials showed:

- The placer lays the datapath out by flit halves: the cells that read
  every port's SRAM 0 gather in the left half of the core and those of
  SRAM 1 in the right half (``read_loads.tcl``). The committed floorplan
  stacks both SRAMs of ports 2, 3 and 4 in one half, so one of each pair
  reads into the far half: the median distance from its read pins to their
  loads is 1,150 um (port 2, SRAM 1), 665 um (port 3, SRAM 0) and 896 um
  (port 4, SRAM 1), against 68 to 192 um for the inner SRAMs placed by
  half. That floorplan cut the placement's wirelength by 11%, but its
  utilisation is 76.8% on the same core, and about a hundred nets still
  crossed each inner SRAM on TopMetal1, so it does not answer the crossing.
- Upright SRAMs are crossed on Metal5 rather than TopMetal1, with room to
  spare, but the placement's wirelength from the pins came out 54% above
  what the global placer reported for the same placement (2,715,347 against
  1,773,826 um; 18% for port 3 alone), while the flat floorplans agree
  within 4%. That points to the global placer taking a pin's place from the
  unturned master, so that it does not see the pins of an SRAM turned by a
  right angle where the database has them; it put port 4's read logic
  1,278 um from that SRAM. This was inferred from the figures, not traced
  in the placer. Upright SRAMs were not taken.
- No flat floorplan tried brought the crossings below about a hundred nets
  on the worst inner SRAM.

So the floorplan and the frozen start stay as they are (rebuilt after the
trials: the same DEF hash, ``6acbd627...``), and the full-size variants
stop detailed routing after iteration 4 (``ROUTER_ROUTE_CAP`` in the
router's make file), where each has 97 to 218 violations left in the
eighth runs; the stock limit is 64. Reaching a clean route needs a
floorplan that the global placer sees correctly, or fewer nets between the
bands; that is a listed known issue.

Runs
~~~~

The eighth runs' global routes were kept, since nothing before detailed
routing changed. Each variant was finished in place from its own
``5_1_grt.odb`` with the steps of ``flow/variant.sh``'s route mode and
``DETAILED_ROUTE_END_ITERATION=4``: the baseline, the tool's stitch-only
and stitch-and-reorder runs and the reversed stock chains, and the two seed
reruns with ``OR_SEED`` 2 and 3 on the baseline's global route. They ran
side by side from 05:01 UTC on 2026-12-22, with a CI run and one floorplan
trial on the same machine. Run by hand, they wrote no stage stamps, so
``make router-baseline`` and the other variant targets rebuild from the
stitch; that rebuild was not run.

.. list-table:: Ninth runs, routed: detailed routing (``5_2_route.log``), the flow's cell figures (``figures.txt``) and ``make router-judge-*``
   :header-rows: 1

   * - Figure
     - Baseline (stock stitch)
     - Tool, stitch only
   * - Router violations after each iteration, first route then each antenna round
     - 24,121 > 7,110 > 6,353 > 357 > 97; 2,666 > 557 > 498 > 200 > 193;
       585 > 303 > 303 > 284 > 284
     - 25,512 > 7,674 > 7,026 > 494 > 151; 2,450 > 504 > 455 > 262 > 243;
       694 > 384 > 377 > 315 > 314
   * - Antenna repair
     - 51 violations, 78 diodes; then 3, 8 diodes; none left
     - 47 violations, 63 diodes; then 5, 6 diodes; none left
   * - Detailed-routing stage
     - 2 h 33 min
     - 2 h 40 min
   * - Cells, and without buffers
     - 51,346 and 40,845 (10,501 buffers, 1,949 delay cells)
     - 51,130 and 40,563 (10,567 buffers, 1,634 delay cells)
   * - Cell area, and without buffers
     - 957,854 and 818,826 um2
     - 953,262 and 814,130 um2
   * - Utilisation (cells over the rows left after the SRAMs and halos)
     - 78.7%
     - 78.4%
   * - Chain lengths
     - 495 to 530 (16 chains)
     - 519 to 520 (16 chains), 4 lockup latches
   * - ``escan check`` against the SCANDEF
     - fails: lengths 495 to 530, more than one apart; chain 10 mixes the
       rising and falling ``ni_clk`` trees; 15 chains cross the clock keys
       of their partition; the fixed segment ``status_shift_q`` is broken
       at its second stage
     - passes
   * - Shift testbench on ``6_final.v``
     - fails: chain 2 shifts in 526 cycles for 530 listed scan cells, and
       187 of 8,308 cells load wrong, which is the stock stitcher's
       rising-to-falling links without latches
     - passes
   * - Routed scan wire (scan-only nets and shared branches)
     - 267,737 um (45,096 and 222,641)
     - 338,283 um (16,155 and 322,128)
   * - Pin-to-pin Manhattan of the scan links
     - 326,980 um
     - 413,105 um

Against the baseline, the tool's stitch-only chains take 26.3% more routed
scan wire, where bar 1 asks for 10% less: the same gap as the link-cost
estimate on the frozen start (26%; ``runs/router/wire_budget.md``).

The ninth runs' databases and reports were lost with the machine they ran
on, before their sign-off reports were excerpted here. The rows above were
taken from ``5_2_route.log``, ``figures.txt`` and the judge reports while
they still existed. ``make router-start`` and the variant targets were
then run from the committed files on a new machine (section Tenth runs).

Tenth runs
----------

The machine that held the ninth runs was replaced, so every result was
rebuilt from committed files on a new one, with commit ``1398087``'s flow:
``make router-start``, then ``make -j4 router-baseline router-escan
router-escan-reorder router-reverse`` from 14:08 UTC on 2026-12-22. The
start came out with the same stamp digest (``a60e7d50...``) and DEF hash
(``6acbd627...``) as before, on another machine. The reversed-chain run was
stopped in its first detailed-routing iterations at 16:04, to give the
machine to the baseline, the tool's runs and the seed reruns; it has no
result. The two seed reruns were started by hand at 15:15 on the
baseline's ``5_1_grt.odb`` as soon as it existed, with the command of the
``router-seed2`` and ``router-seed3`` targets (``flow/variant.sh`` in route
mode with ``OR_SEED`` 2 and 3 and the same routing cap), so they wrote no
stage stamps. A CI run shared the machine from 16:05 to 17:17.

The flow's chain tracer (``flow/scan_chains.tcl``) was changed while the
runs were in detailed routing (commit ``4d6ff0a``): it followed at most 8
through cells in series, and on the tool's reorder run a port buffer and
eight delay cells stand before chain 8's first flop, so the ninth run's
final figures step stopped with FLW-0912. The tracer is read by the stitch
step only for the stock chains' report, which had run by then, and by the
final figures step of each variant, so the results are those of the
committed flow. Because the change altered an input of every variant's
stamp, the judge and sign-off targets were run with ``ROUTER_STAGE=:``,
which leaves the finished variants as they are.

Each detailed route ran 7,369 to 7,428 s, and each variant took about four
hours from the stitch (the tool's stitch-only run: 45 s resizing, 802 s
tree and repair, 1,304 s global route, 12,037 s detailed routing with its
antenna rounds, 566 s final report). Excerpts are in ``runs/router/tenth``:
the flow's ``figures.txt``, ``escan check``'s report, the judge summary with
the wirelength figures and the shift testbench's error lines, and the
sign-off summaries.

Every figure of the baseline and the tool's stitch-only run repeated the
ninth runs' exactly: the detailed router's violation count after each
iteration, the cell counts and area, the chain lengths, and the routed scan
wire (267,736.6 um stock, 338,283.0 um tool). ``escan check``'s failures on
the stock chains are the spread of lengths (495 to 530), eight rising-to-
falling links without a lockup latch in chains 2 and 10, and the broken
fixed segment ``status``; the SCANDEF lines that it flags for crossing clock
keys come from ``scripts/stock_scandef.py``, which gives every stock chain
one partition, and are not a fault of the chains. The shift testbench finds
chains 2 and 10 four cycles short (526 for 530 and 491 for 495), one for
each of their four links from a rising-edge flop into a falling-edge one,
which passes its bit on in the same cycle, and 187 of 8,308 cells wrong
after functional activity with the test clock stopped.

The seed reruns gave detailed-routing databases identical byte for byte to
the baseline's (``5_2_route.odb``, SHA-256 ``3b2a81d2...`` for all three),
the same violation count after every iteration, the same final netlist
(``6_final.v``) and the same cell figures; only the time stamps in the GDS
and SPEF headers differ. The log shows ``-or_seed 2`` and ``-or_seed 3``
passed to ``detailed_route``. So on this block the detailed router's seed
moves nothing, and the noise band that finding 3 of the design review
defines has zero width: bar 4 is judged with no allowance.

Sign-off (``runs/router/tenth``). The seed reruns' sign-off (timing,
routing and placement, ``make router-signoff-seed2`` and ``-seed3``) gave
the same figures for both seeds, and since their routed database is the
baseline's, they are the baseline's figures too: placement, parasitics,
corners, exceptions, constrained and sdc pass; slack fails (functional
setup at the slow corner -2.061 ns, 348 endpoints, TNS -139.6 ns, on
``link_out_ready[1]`` into ``out_data_q``; hold -0.128 ns slow and
-0.069 ns fast, of class other with the worst at SRAM ``A_DIN`` pins, and
two scan links at the fast corner); clocks fail (clock
slew 407.9 ps against 150 on 192 of 8,356 pins, typical corner); electrical
fails (51 slew and up to 74 capacitance misses, the worst on input
buffers); routing fails (2 of 11, 66 spacing and short violations,
most over port 3's SRAM pair and a few on Metal2 near x 355 um, y 1,101 um).
In shift mode the baseline's hold endpoints below zero are 17 of class
other at the slow corner (-0.706 ns in all) and, at the fast corner, 23 of
class other and 2 scan links (-0.029 ns in all); shift setup has 0.812 ns
to spare.

The tool's stitch-only run, from its sign-off log (``signoff_escan_partial.txt``):
placement, equiv, parasitics, corners, exceptions, constrained and sdc
pass; slack fails (functional setup -1.759 ns, 419 endpoints, TNS
-186.5 ns; shift hold -0.112, -0.075 and -0.062 ns at the three corners,
39, 33 and 39 endpoints, the worst at SRAM ``A_DIN`` pins); clocks,
electrical and routing fail as the baseline's do. Its DRC and slack-class
figures, the baseline's own sign-off and the reorder run's sign-off were
still running when this was committed (19:30 UTC); the ninth runs' DRC
read M2.b 8, M4.b 1, M5.b 5 and TM1.b 3 for the baseline and M2.b 14,
M5.b 1 and TM1.b 7 for the tool's run.

The tool's stitch-and-reorder run finished too (``figures_escan_reorder.txt``,
``judge_escan_reorder.txt``): 50,969 cells (40,434 without buffers),
951,232 um2, 78.2%, chains of 519 to 520, detailed routing 24,746 > 7,428 >
6,750 > 621 > 218 and two antenna rounds (41 violations and 54 diodes, then
4 and 4, then 1 and 1) ending at 508 violations. ``escan check`` and the
shift testbench pass on its routed netlist, and its routed scan wire is
330,146 um (13,313 scan-only and 316,833 shared), 2.4% below the stitch-only
run's and 23.3% above the baseline's.

Eleventh runs
-------------

The machine was replaced again, and every result was rebuilt from the
committed files of commit ``e35b4f5``: ``make router-start``, then ``make
-j2 router-baseline router-reverse`` and, at a lower priority (``nice``),
``make -j2 router-escan router-escan-reorder``, all four from 20:22 UTC on
2026-12-22 with nothing else on the machine. Each variant's sign-off and
judge targets were started as soon as its stage stamp was written. The
start came out with the same stamp digest (``a60e7d50...``) and DEF hash.

The variants took 1 h 26 min (reversed chains) to 1 h 43 min (the tool's
reorder run) from the stitch, with detailed routing at 66 to 78 minutes, a
little over half of what the tenth runs took on a more heavily loaded
machine. The baseline's ``5_2_route.odb`` again had SHA-256
``3b2a81d2...``, and the baseline's, the tool's stitch-only and the reorder
run's ``figures.txt``, detailed-routing counts, chain lengths, judge results
and routed scan wire are those of the tenth runs, so they are not repeated
in ``runs/router/eleventh``.

The baseline's own sign-off (``make router-signoff-baseline``: timing,
routing, drc, placement and equiv in one fresh process) has now run to the
end, and the tool's two runs and the reversed chains were judged the same
way (the reversed chains without drc and equiv, as the reruns' target
does). Excerpts: ``signoff_*.txt`` (verdicts and failure lines) and
``slack_*.txt`` (slack totals and shift-mode hold by class).

.. list-table:: Eleventh runs, sign-off of the routed and extracted block
   :header-rows: 1

   * - Figure
     - Baseline
     - Tool, stitch only
     - Tool, stitch and reorder
     - Reversed stock chains
   * - Passing checks
     - placement, equiv, parasitics, corners, exceptions, constrained, sdc
     - the same
     - the same
     - the same, equiv not run
   * - Functional setup, slow corner: WNS, failing endpoints, TNS
     - -2.061 ns, 348, -139.6 ns
     - -1.759 ns, 419, -186.5 ns
     - -1.824 ns, 472, -252.9 ns
     - -1.322 ns, 349, -132.9 ns
   * - Functional hold, slow and fast: WNS (endpoints)
     - -0.128 (17), -0.069 (26)
     - -0.112 (38), -0.062 (40)
     - -0.171 (46), -0.068 (38)
     - -0.115 (32), -0.068 (31)
   * - Shift-mode hold endpoints below zero, slow / fast, by class
     - 17 other / 23 other, 2 scan links
     - 38 other, 1 port / 37 other, 1 port, 1 scan link
     - 46 other / 38 other
     - 32 other / 31 other
   * - Router's checker (routing): spacing and short violations
     - 66
     - 71
     - 84
     - 176
   * - DRC deck (drc): rules that fail, count
     - M2.b 8, M4.b 1, M5.b 5, TM1.b 3
     - M2.b 14, M5.b 1, TM1.b 7
     - M2.b 5, M5.b 3, TM1.b 9
     - not run
   * - Clock slew at the typical corner
     - 407.9 ps, 192 pins over 150
     - fails likewise
     - fails likewise
     - 265.1 ps, 153 pins

Every shift-mode hold endpoint of class other, in every variant, is an
SRAM input (``A_DIN`` or ``A_ADDR``), and these are the same paths that
fail functional hold. The tool's reorder run leaves no scan link and no
scan port below zero in shift mode; the stitch-only run, which has no
reorder, has ``scan_in[3]`` into its first flop at -0.104 ns (slow) and
one scan link at -0.001 ns (fast).

The SRAM misses were traced on the reversed run's worst path
(``in_data_q[30]`` into ``A_DIN[30]`` of port 2's SRAM 0), timed by hand
in OpenROAD on that variant's ``5_1_grt.odb`` as the flow's repair sees it
(global-route parasitics), against sign-off's extracted report:

.. list-table:: One SRAM hold path at the slow corner, flow estimate and sign-off
   :header-rows: 1

   * - Figure
     - Global route (flow)
     - Sign-off (extracted)
   * - Launch clock at the register
     - 2.41 ns
     - 2.28 ns
   * - Data at ``A_DIN`` (register and one delay cell)
     - 3.55 ns
     - 3.37 ns
   * - Capture clock at ``A_CLK``
     - 2.60 ns
     - 2.55 ns
   * - SRAM hold time
     - 0.89 ns
     - 0.93 ns
   * - Slack
     - +0.08 ns
     - -0.115 ns

After extraction the register's clock arrives 0.13 ns earlier than
estimated and the SRAM's only 0.05 ns earlier, although both branches
are 14 buffers deep below the clock mux, the data path is 0.05 ns faster,
and the SRAM's hold time is 0.04 ns longer. The flow repaired these paths
to its 0.05 ns hold margin on its estimate, and after routing they miss by
up to 0.13 ns at the slow corner (0.07 ns at the fast corner). The
baseline has the same misses, so the cause is the flow's hold margin at
the SRAMs, which no scan ordering changes.

The reversed stock chains differ from the baseline only in the order of
each chain, yet their functional setup came out 0.74 ns better and their
router's checker found 176 violations against 66. The seed reruns moved
nothing, so the noise band of design review finding 3 has zero width, but
a change as small as this moves the routed figures far more than the gaps
that bar 4 judges. Their routed scan wire is 255,789 um (28,002 scan-only
and 227,786 shared; pin-to-pin 320,067 um), 4.5% below the forward order's.
``escan check`` and the shift testbench fail on them as on the forward
chains (chain 2 shifts in 527 cycles for 530 cells).

Twelfth baseline
----------------

The eleventh runs put every hold miss that sign-off found at the SRAM
inputs, in the baseline as in the tool's runs, and traced it to the flow's
0.05 ns hold margin (section Eleventh runs). ``flow/post_cts.tcl``, which
the baseline and the tool's runs share, now sets a hold uncertainty of
0.25 ns on the ten SRAM clock pins before the repair after the tree, and
the written ``4_cts.sdc`` carries it into the repair at global route.
Sign-off reads the design's own constraints, without it. Since this
changes the block's flow after its baseline was recorded, the baseline and
the tool's runs were run again on the same frozen start. This is now the
baseline that the bars are judged against.

The runs used the files of commit ``2ff981e``, except that their
``escan check`` still printed its report in one write (fixed in
``c1d9ca7``, which changes only the console copy), and commit ``2e206a8``
then reworded the margin's comment in ``post_cts.tcl``. ``make
router-start``, then ``make -j3 router-baseline router-escan
router-escan-reorder`` ran from 22:29 UTC on 2026-12-22, beside the
eleventh runs' sign-off and two CI runs, with each variant's sign-off and
judge targets started as soon as it finished. The start had the same DEF
as before. Each variant took 1 h 12 min to 1 h 18 min from the stitch,
with detailed routing at 48 to 57 minutes. The seed reruns of this
baseline were started at 00:05 on 2026-12-23 (section Band of the twelfth
baseline). Excerpts are in ``runs/router/twelfth``.

.. list-table:: Twelfth runs, the flow's figures, judge and sign-off
   :header-rows: 1

   * - Figure
     - Baseline
     - Tool, stitch only
     - Tool, stitch and reorder
   * - Hold buffers after the tree, at global route
     - 2,031, 8
     - 1,900, 89
     - 1,890, 303
   * - Router violations after each iteration (first route, then each
       antenna round)
     - 25,905 > 7,763 > 7,135 > 485 > 186; 3,314 > 751 > 657 > 277 > 228;
       589 > 352 > 339 > 289 > 277; 405 > 337 > 329 > 302 > 300
     - 25,371 > 7,715 > 7,325 > 482 > 171; 2,493 > 618 > 594 > 357 > 324;
       586 > 496 > 490 > 477 > 471
     - 26,275 > 8,278 > 7,456 > 397 > 110; 3,942 > 727 > 556 > 183 > 151;
       205 > 193 > 192 > 186 > 185
   * - Cells, and without buffers
     - 52,111 and 41,589 (2,629 delay cells)
     - 51,519 and 40,973 (2,052 delay cells)
     - 51,817 and 41,233 (2,267 delay cells)
   * - Cell area, and without buffers
     - 970,394 and 830,338 um2
     - 959,085 and 820,896 um2
     - 964,190 and 824,645 um2
   * - Utilisation
     - 79.8%
     - 78.8%
     - 79.3%
   * - Chain lengths
     - 495 to 530
     - 519 to 520
     - 519 to 520
   * - ``escan check`` and the shift testbench
     - both fail, as in the eleventh runs
     - both pass
     - both pass
   * - Routed scan wire (scan-only and shared), pin-to-pin
     - 267,788 um (44,293 and 223,495), 327,003 um
     - 341,218 um (15,928 and 325,290), 413,100 um
     - 336,625 um (16,981 and 319,644), 411,270 um
   * - Functional setup, slow corner: WNS, failing endpoints, TNS
     - -5.091 ns, 454, -303.2 ns
     - -2.285 ns, 464, -310.8 ns
     - -2.514 ns, 513, -361.9 ns
   * - Functional hold, slow and fast: WNS (endpoints)
     - -0.186 (3), -0.174 (19)
     - +0.065, +0.028
     - +0.069, -0.029 (3)
   * - Shift-mode hold endpoints below zero, slow / fast, by class
     - 2 scan links / 16 scan links
     - 1 scan port (-0.036 ns) / none
     - none / none (worst +0.106 and +0.043 ns)
   * - Router's checker (routing): spacing and short violations
     - 6
     - 122
     - 29
   * - DRC deck (drc): rules that fail, count
     - M2.b 1
     - M2.b 9, M5.b 1, TM1.b 5
     - M2.b 10
   * - Other sign-off failures
     - electrical (7 of 19 pass), clock slew 565 ps, recovery -0.036 ns on
       8 reset endpoints of ``ni_clk``
     - electrical (9 of 19), clock slew 275 ps
     - electrical (11 of 19), clock slew 465 ps

Placement, equiv, parasitics, corners, exceptions, constrained and sdc pass
in all three. With the margin, no SRAM input misses hold in any variant.
The tool's full pass (stitch and reorder) leaves no shift-mode hold
endpoint below zero at either corner, where the stock chains leave 2 and
16 scan links (worst -0.186 ns, a link between two interface FIFO
entries). The stitch-only run, which has no reorder, misses at one scan-in
port. The full pass's three functional hold misses at the fast corner are
data inputs of the ejection FIFO (worst -0.029 ns).

The baseline's setup came out 3 ns worse than in the eleventh runs. Its
worst path runs from the injection FIFO's read pointer through an
``sg13g2_buf_1`` that drives 611 fF with a 3.8 ns slew, a net that the
repair left to the smallest buffer. The eleventh runs' baseline, its
reversed chains and this one read -2.061, -1.322 and -5.091 ns for nearly
the same netlist, so the worst slack moves by several nanoseconds with
small changes, and failing endpoints and TNS are the steadier figures.

Against this baseline the tool's full pass has 0.6% less cell area, better
hold and worst setup slack, but 59 more failing setup endpoints, TNS
19% worse, and more routing and DRC violations (29 against 6 and 10
against 1). Its routed scan wire is 25.7% above the stock chains'.

Band of the twelfth baseline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make router-signoff-seed2 router-signoff-seed3`` ran the two seed reruns
on the twelfth baseline's global route from 00:05 to 01:09 UTC on
2026-12-23. Both gave a ``5_2_route.odb`` identical byte for byte to the
baseline's (SHA-256 ``cbc02cb9...``), the same ``6_final.v`` and the same
detailed-routing counts after every iteration, and their sign-off (timing,
routing and placement) gave the same verdicts and slack figures as the
baseline's. The noise band stays at zero width. No reversed-chain run was
made on this baseline; the eleventh runs' stands for information.

Thirteenth runs
---------------

The build folder was lost with the previous machine, so every full-size
result was rebuilt by make on a new machine from the files of commit
``24fc1c1`` (the twelfth runs' flow, commit ``2ff981e``, with only records
and wording changed since). ``make router-start`` took 1 min 54 s, then
``make -k -j8`` of the sign-off and judge targets of the baseline, the
tool's two runs and the reversed stock chains ran from 01:35 UTC on
2026-12-23, beside a CI run on a clean clone. Each variant took 1 h 22 min
to 1 h 35 min from the stitch, with detailed routing at 59 to 70 minutes.

The start again had the stamp digest ``a60e7d50...`` and the DEF hash
``6acbd627...``. The baseline's ``5_2_route.odb`` had SHA-256
``cbc02cb9...``, as in the twelfth runs and its seed reruns. For the
baseline and the tool's two runs, ``figures.txt``, the detailed-routing
counts after every iteration, the judge results, the routed scan wire,
the slack figures and every sign-off verdict and failure line equal the
twelfth runs', so the figures in section Twelfth baseline stand and are
not repeated here.

Reversed stock chains on the twelfth baseline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reversed chains (``make router-reverse``, then ``make
router-signoff-reverse`` and the new target ``make router-judge-reverse``)
had not been run with the SRAM hold margin. They are reported beside the
band, for information, as before. Excerpts are in
``runs/router/thirteenth``.

.. list-table:: Thirteenth runs, the reversed stock chains against the twelfth figures
   :header-rows: 1

   * - Figure
     - Baseline
     - Reversed stock chains
     - Tool, stitch only
     - Tool, stitch and reorder
   * - Cells, and cell area
     - 52,111, 970,394 um2
     - 51,893, 966,758 um2
     - 51,519, 959,085 um2
     - 51,817, 964,190 um2
   * - Routed scan wire, pin-to-pin
     - 267,788 um, 327,003 um
     - 251,589 um, 320,066 um
     - 341,218 um, 413,100 um
     - 336,625 um, 411,270 um
   * - Functional setup, slow corner: WNS, failing endpoints, TNS
     - -5.091 ns, 454, -302.9 ns
     - -1.628 ns, 339, -124.9 ns
     - -2.285 ns, 464, -310.8 ns
     - -2.514 ns, 513, -361.9 ns
   * - Functional hold, slow and fast: WNS (endpoints)
     - -0.186 (3), -0.174 (19)
     - +0.046, +0.026
     - +0.065, +0.028
     - +0.069, -0.029 (3)
   * - Shift-mode hold endpoints below zero, slow / fast
     - 2 / 16 scan links
     - none / none (worst +0.046 and +0.014 ns)
     - 1 scan port / none
     - none / none
   * - Router's checker (routing)
     - 6
     - 81
     - 122
     - 29
   * - DRC deck (drc)
     - M2.b 1
     - M2.b 3, M5.b 4, TM1.b 13
     - M2.b 9, M5.b 1, TM1.b 5
     - M2.b 10

``escan check`` and the shift testbench fail on the reversed chains as on
the forward ones (chain 2 shifts in 527 cycles for 530 cells, and the
stock stitcher breaks the fixed segment). The routed scan wire is 6.0%
below the forward order's. Its sign-off (timing, routing and placement, then the
DRC deck in a run of its own, ``signoff run --only drc``, 35 min) fails
routing, slack (setup only), clocks (431 ps at the typical corner),
electrical and drc. Its setup TNS is 178.0 ns better than the forward
order's, and its routing and DRC counts are worse.

Failing setup endpoints by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/signoff_figures.sh`` now also lists every setup and recovery
endpoint below zero, and ``scripts/setup_groups.py`` groups the four
runs' listings by register (``runs/router/thirteenth/setup_groups.txt``;
the listing holds the baseline's eight recovery endpoints too, so it has
462 lines where sign-off counts 454 setup endpoints).

.. list-table:: Failing setup endpoints at the slow corner, count and TNS (ns)
   :header-rows: 1

   * - Registers
     - Baseline
     - Reversed
     - Tool, stitch only
     - Tool, stitch and reorder
   * - ``link_out_data`` (output registers)
     - 226, -88.8
     - 189, -56.6
     - 282, -181.3
     - 284, -197.1
   * - ``out_data_q``
     - 81, -52.4
     - 78, -34.7
     - 98, -72.1
     - 109, -86.2
   * - ``in_data_q`` of input port 4
     - 56, -115.6
     - 26, -19.2
     - 30, -36.2
     - 35, -45.2
   * - All others
     - 99, -46.4
     - 46, -14.4
     - 54, -21.2
     - 85, -33.4

Three register groups carry 79 to 88% of the failing endpoints in every
run, and the order of the runs differs between groups: the baseline is
worst on port 4's input registers and the tool's runs on the output
registers. The tool's worst new endpoint, ``link_out_data[237]``, was
traced in each ``6_final.odb`` with an OpenDB walk from the inverter
``_34989_``, which drives the output registers' select lines from
``link_out_ready[1]``, to the gate before the register. The tree of five
buffers that ``repair_design`` built has the same cells in every run, but
timing repair sized its second and third
stages differently: ``sg13g2_buf_8`` and ``buf_2`` in the baseline,
``buf_4`` and ``buf_2`` in the reversed chains, ``buf_2`` and ``buf_2`` in
the tool's stitch-only run and ``buf_2`` and ``buf_1`` in its reorder run.
In the reorder run the ``buf_2`` stage drives 367 fF with a 1.16 ns slew
and the path misses by 1.30 ns, where the baseline misses by 0.34 ns on a
path from a register. The scan chains do not pass through these nets.
After the tree the flow's setup repair ended with its worst endpoint on
``scan_en`` paths into the falling-edge credit registers (worst ``link_in_credit[1]`` and
``[5]`` at the ``SCE`` pin, -0.49 ns in the baseline and -0.85 ns in the
tool's runs), which sign-off's functional mode holds at 0 by case
analysis and does not time.

So the tool's setup gap is in the sizing that the stock repair chose on
nets that scan does not touch, and a change of stitch order with no tool
at all (the reversed chains) moved TNS by 178 ns, three times the gap
between the tool's full pass and the baseline (59 ns). Bar 4 is still
counted as not met, since the band of design review finding 3 comes only
from reruns with no edits, and those gave identical databases.

The tool's whole pass with gates cloned by region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt at bar 1, gate cloning by region (``clone_gates 150
16``), had been judged only in the wire budget and by a stitch. The new
target ``make router-escan-clone`` runs the tool's whole pass with that
line added to the chain specification, on the same frozen start and flow
as the other variants, and ``router-signoff-escan-clone`` judges it with
equivalence. The flow's own specification reader rejected the line
(``clone_gates`` was not among the commands that it passes over), which
commit ``a97ba40`` fixed with a unit test that failed before it. The run used
the files of that commit and started at 04:01 UTC on 2026-12-23 with the machine otherwise idle apart
from a CI run and took 1 h 1 min to ``6_final.odb``, with detailed
routing at 43 minutes. Excerpts are in ``runs/router/thirteenth``
(``*_escan_clone.txt`` and ``escan_clone_passes.txt``).

The stitch cloned 37 gates into 235 clones and built 16 chains of 519 to
520. Reorder changed 1,263 links and added 110 hold cells, and left no
scan link below zero in shift mode by its own timing. ``escan check``,
the shift testbench and the wirelength script pass on the routed
netlist, and sign-off's equivalence check passes on it (6 of 6 items),
the first time it ran on a netlist with clones.

.. list-table:: The tool's whole pass with and without clones, against the baseline
   :header-rows: 1

   * - Figure
     - Baseline
     - Tool, stitch and reorder
     - Tool, with clones
   * - Cells, and cell area
     - 52,111, 970,394 um2
     - 51,817, 964,190 um2
     - 51,383, 955,532 um2 (-1.5%)
   * - Routed scan wire, pin-to-pin
     - 267,788 um, 327,003 um
     - 336,625 um (+25.7%), 411,270 um
     - 338,338 um (+26.3%), 405,719 um
   * - Functional setup, slow corner: WNS, failing endpoints, TNS
     - -5.091 ns, 454, -302.9 ns
     - -2.514 ns, 513, -361.9 ns
     - -1.908 ns, 420, -189.5 ns
   * - Recovery, slow corner
     - -0.036 ns, 8 endpoints
     - met
     - -0.106 ns, 8 endpoints
   * - Functional hold, slow and fast: WNS (endpoints)
     - -0.186 (3), -0.174 (19)
     - +0.069, -0.029 (3)
     - +0.004, +0.029
   * - Shift-mode hold endpoints below zero, slow / fast
     - 2 / 16 scan links
     - none / none
     - none / none (worst +0.004 and +0.029 ns)
   * - Router violations after detailed routing
     - 300
     - 185
     - 969
   * - Router's checker (routing)
     - 6
     - 29
     - 199
   * - DRC deck (drc)
     - M2.b 1
     - M2.b 10
     - M2.b 10, M5.b 10, TM1.b 24 (``signoff run --only drc``, 30 min)
   * - Clock slew at the typical corner
     - 565 ps, 249 pins over 150
     - 465 ps
     - 258 ps, 82 pins

The clones did not shorten the routed scan wire: it came out 0.5% above
the run without clones, where the wire budget had estimated 1.4% less
link cost. The flops of one FIFO entry lie about 35 um apart (median
nearest neighbour), so a region's part of an entry still costs about its
spanning tree, as the wire budget's bound expected. Bar 1 stays missed
in this attempt as routed. Detailed routing left 969 violations after
iteration 4. Of the checker's 199, 91 lie over port 3's SRAM pair (the
spot of known issue 2 in the README) and 84 at x 200 to 600 um, y 800 to
1,000 um, where the baseline has none. 30 of the 199 name a clone's
clock tree (``escan_gclk_*``), and 46 a supply net. The run has the best
setup and hold of the variants and no hold miss at all, but its routing
and recovery are worse than the baseline's, so bar 4 is not met here
either.
