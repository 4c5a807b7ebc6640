Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each fault below comes
with the concrete case that shows it, the fix now in the plan or in
:doc:`specification`, and the test or run that covers it. A row whose test or
run has not landed says so.

Severity is *serious* where the fault would make a bar's figure wrong and
*moderate* where it would give a wrong or illegal chain on some input.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - The baseline gets a different chain count
     - The stock stitcher caps chains for each clock domain. 6,000 flops
       split 4,100/300/1,600 with M = 16 and L = 375 give 11 + 1 + 5 = 17
       chains and a seventeenth port pair with no pin.
     - serious
     - L is chosen so that the sum of ceil(n/L) over the stock's domains is
       M, with L at least ceil(N/M). A baseline counts only with exactly M
       chains within L on the RTL's ports.
     - Router frozen-start record, section Chain count and length (the
       arithmetic and the stock plan's 16 chains of 495 to 530); the routed
       baseline keeps exactly 16 chains of 495 to 530 on the RTL's ports
       (Router baseline, section Tenth runs)
   * - Shift-mode hold on functional and synchroniser paths across trees
     - With both trees on the test clock, router-to-interface paths become
       same-clock hold paths. A 0.3 ns tree offset fails a one-mux path by
       about 0.1 ns.
     - serious
     - The shift SDC excludes the functional data inputs of scan flops and
       the synchroniser inputs, each with its reason. ``check`` and
       ``reorder`` list every shift-mode hold endpoint by class. The shift
       testbench drives functional inputs while shifting.
     - Shift SDC exclusions in ``router_shift.sdc``; ``tests/checks``,
       ``ungated_reset`` (the shift testbench fails when functional activity
       disturbs a shifted bit); ``make router-signoff-baseline`` and
       ``router-signoff-escan(-reorder)`` list the routed runs'
       shift-mode hold endpoints by class (Router baseline, section
       Eleventh runs: every endpoint left below zero after the tool's
       reorder is an SRAM input, none a scan link; section Twelfth
       baseline: with the flow's SRAM hold margin, none at all, where the
       stock chains leave 2 and 16 scan links)
   * - The noise band covers only detailed routing
     - ``OR_SEED`` reaches only the detailed router, so reruns differ by a
       few ps while different scan wiring moves functional slack by tens of
       ps.
     - serious
     - The band comes from reruns of the unchanged baseline netlist with two
       other ``OR_SEED`` values. It is narrow, so bar 4 is judged on the
       strict side. The stock chains stitched in reverse show how far other
       scan wiring alone moves the figures, for information only (see the
       second review).
     - The seed reruns of ``router-seed2`` and ``router-seed3`` (Router
       baseline, sections Tenth runs and Band of the twelfth baseline):
       with ``OR_SEED`` 2 and 3 the detailed router gave a database
       identical byte for byte to the baseline's, so the band has zero
       width and bar 4 gets no allowance. The reversed
       chains (``router-reverse``, Router baseline, sections Eleventh runs
       and Thirteenth runs) moved functional setup TNS from -302.9 to
       -124.9 ns and the router's checker count from 6 to 81 on the
       twelfth baseline, so scan wiring alone moves the routed figures far
       more than the band allows.
   * - A clock gate that drives both edges is split
     - A gate drives 40 rising flops and, through an inverter, 8 falling
       ones. As two units the 8 join another chain.
     - moderate
     - One unit for each gate, both edges, on one chain.
     - Unit tests ``unit_mixed_edge_gate_is_one_unit`` and
       ``unit_mixed_edge_gate_on_one_chain_falling_first``
   * - Whole-unit balancing misses a legal balance
     - M = 2, L = 6, units of 3, 2, 2, 3 and 2 flops on a line. Clustering
       and balancing end at 7/5, though 6/6 exists. A segment longer than L
       also passed the input check.
     - moderate
     - Exact repair step. A segment longer than L gives an over-limit chain
       with its reason, and an oversized gating group is split and reported.
     - Unit tests ``balance_units_of_three_two_two_three_two``,
       ``balance_oversized_segment_goes_over_limit`` and
       ``balance_oversized_gate_is_split``
   * - The SCANDEF cannot describe a chain that crosses clock keys
     - DEF allows one partition for each chain, and FLOATING is unordered.
     - moderate
     - Each clock section is a DEF chain of its own, joined to the next by
       its boundary pins.
     - Unit tests ``scandef_pieces_at_every_key_change`` and
       ``scandef_three_pieces_with_segment_in_middle``
   * - ``stitch -previous`` stops on a netlist drop
     - The previous SCANDEF names old latches and flops that the drop
       removed or renamed.
     - moderate
     - The name rule covers the chain specification only. Unmatched names
       are reported and dropped.
     - Unit tests ``previous_drop_*`` (removed and renamed flops, an old
       latch, a gating group split over two previous chains)
   * - No hook between the tree and the repair
     - The flow repairs timing before ``POST_CTS_TCL``, so a reorder there
       strands hold buffers on old links.
     - moderate
     - Both runs set ``SKIP_CTS_REPAIR_TIMING`` and share one
       ``POST_CTS_TCL`` that reorders before repair.
     - ``flow/post_cts.tcl`` and the targets ``router-baseline`` and
       ``router-escan``, which differ only in ``STITCH_MODE`` and
       ``ESCAN_REORDER``
   * - The wirelength measure drops wire behind scan-only cells
     - A delay cell next to B takes A's scan branch, so 30 um of scan wire
       counts as zero.
     - moderate
     - Each link is followed through cells whose fanout is only scan inputs.
     - ``tests/checks``, ``hand_figures``: a routed case with a delay cell,
       a lockup latch and a shared buffer, 116.820 um routed against the
       figures worked by hand
   * - Bar 3 is judged by the tool itself
     - If the tool counts a lockup latch as a bit, its own check and
       SCANDEF agree on a wrong length.
     - moderate
     - A testbench generated by a separate script measures lengths in shift
       cycles and checks positions against the SCANDEF.
     - Unit tests ``shift_bench_fails_without_rise_to_fall_latch`` and
       ``check_fails_on_two_swapped_links``; the testbench's own check on a
       swapped link in ``tests/checks``
   * - The baseline does not pay for gating groups and edges
     - Four interleaved gated register rows: the stock path is about
       1.14 mm, a whole-group order about 3.11 mm.
     - moderate
     - A wire budget on the frozen placement splits the difference from the
       stock order into gains and costs before tuning.
     - Router wire budget record (contiguous groups cost about 185,000 um
       of link cost on the router, and about 180,000 um with the gates
       cloned by region); unit tests in ``clone_gates.test``; the routed
       run with clones (Router baseline, section Thirteenth runs: 338,338
       um against the stock order's 267,788 um)
   * - The link cost is not what bar 1 measures
     - A at (0,0) drives a load at (100,0). Manhattan picks C at (10,30)
       over B at (50,0), which lies on the existing route.
     - moderate
     - The link cost is the distance to the launching net's spanning tree.
     - Unit test ``cost_prefers_the_pin_on_the_route``
   * - A rising-to-falling latch across trees is a same-edge race
     - The latch opens on the capture edge, so the margin is the latch delay
       less the hold, the clock inverter and the skew between trees.
     - moderate
     - Rising to falling only within one tree. Only a segment can force it
       across trees, and then it is fixed and reported.
     - Unit tests ``lockup_two_mixed_gates_two_trees``,
       ``lockup_row_rise_to_fall_across_trees_forced`` and
       ``reorder_fixes_shift_hold``; ``make router-escan-reorder`` reorders
       in this hook on the full router, and its routed sign-off has no
       shift-mode hold endpoint below zero (Router baseline, section
       Twelfth baseline)
   * - The router does not fit at 65% as stated
     - Ten SRAMs beside about 0.6 mm2 of cells with 40 um halos leave about
       72% density in the rows if 65% counts the macros.
     - moderate
     - Utilisation is cell area over the rows left after macros and halos.
     - Router frozen-start record, section Core size (65.0% of the rows left
       after the SRAMs and their halos)
   * - A reordered link can break the fanout limit
     - A link added after the resizer to a Q net that drives 8 loads makes 9,
       and nothing repairs it.
     - moderate
     - ``reorder`` moves a scan-data pin only onto the tap net that drove
       the old successor, so no net gains a load. ``stitch`` runs before
       the flow's ``repair_design``.
     - Unit tests ``fanout_stitch_adds_one_load_per_scan_out_net`` and
       ``fanout_reorder_adds_no_load`` (a new successor for a flop whose Q
       net drives 8 loads, seen to fail when reorder links to the Q net)

Second review
-------------

A second reading of the plan and the requirements found the cases below.
Nothing was run for them at the time.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - The wirelength script misses links that leave through a shared
       functional buffer
     - A Q net with 12 loads is split by the resizer, and buffer X takes the
       SCD load with four functional loads. Tracing stops at X and 150 um of
       scan wire is not counted.
     - serious
     - The script traces back from each scan-data pin and scan-out port to
       the first driver with functional loads, of any cell type, counts its
       scan-only branch, and fails unless it finds flops plus chains links.
     - ``tests/checks``, ``hand_figures`` (the same routed case holds a
       shared buffer) and ``wrong_link_count``; run on the routed baseline
       and the tool's runs by ``make router-judge-*`` (Router baseline,
       section Tenth runs)
   * - The noise band includes a run with an edited netlist
     - Reversed stock chains are a different netlist. If they move setup by
       60 ps while seed reruns move it by 5 ps, a tool run 50 ps worse would
       pass.
     - serious
     - The band comes only from reruns of the unchanged baseline netlist.
       The reversed-chain run is reported for information.
     - Targets ``router-reruns`` (seeds) and ``router-reverse``
       (information only); the seed reruns landed with a band of zero width
       (Router baseline, section Tenth runs), and the reversed-chain run,
       reported apart from the band, moved setup by 0.74 ns (section
       Eleventh runs) and setup TNS by 178 ns on the twelfth baseline
       (section Thirteenth runs)
   * - A flop in both a gating group and a fixed segment has no valid unit
     - A 16-stage segment shares its clock gate with 24 other flops. As a
       group its order is free, and as a segment it may leave the group.
     - moderate
     - Groups and segments that share a flop merge into one unit, with each
       segment an indivisible run inside it.
     - Unit tests ``unit_segment_inside_a_gating_group`` and
       ``unit_segment_joins_two_gating_groups``
   * - The SCANDEF cannot hold the chain order around a fixed segment
     - The order a, b, [s1, s2, s3], c, d needs two FLOATING lists in one
       DEF chain.
     - moderate
     - A DEF chain also ends before and after each fixed segment.
     - Unit test ``scandef_three_pieces_with_segment_in_middle``
   * - Two mixed-edge gating groups on one chain force an unbuilt link
     - F(A), R(A), F(B), R(B) has a rising-to-falling link across trees.
     - moderate
     - A mixed-edge unit is placed on one chain as two runs, its falling
       cells in the falling part and its rising cells in the rising part.
     - Unit tests ``lockup_two_mixed_gates_two_trees`` and
       ``shift_two_mixed_gates``

Review of an interleaved gating order
-------------------------------------

The wire budget on the router's frozen start showed that contiguous gating
groups cost more wire than all of the tool's gains together (see the
router's wire-budget record). A change was proposed that keeps each gating
group whole on one chain but lets its cells interleave with other cells of
the same clock key. A reviewer who had no part in the plan worked cases
through it, given the requirements and the plan only. The change was not
adopted for the judged runs, which keep contiguous groups.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - The change does not meet the requirement on gating groups
     - The requirement keeps a gate's flops together so that neighbours
       share a clock branch. Interleaved, almost every neighbour on the
       router's interface FIFOs sits behind another gate.
     - serious
     - Contiguous order stays the rule for every judged run. Bar 1 is
       reported against it.
     - Router wire budget and first full-size run records
   * - Stitch-time interleaving leaves hundreds of cross-gate hold links
     - With D entries of 131 bits interleaved by column, about 65(D-1)
       links capture later than they launch once the tree is built, against
       about D when contiguous. Only the stock repair, without sign-off's
       derates, would see them.
     - serious
     - Not adopted. Any interleaved mode needs ``reorder`` with the real
       skew first.
     - None yet
   * - Reorder would undo the interleave
     - Reorder's hold term makes an order without delay cells fall in
       arrival, which makes groups contiguous again, so 228,894 um is not
       what a release with reorder measures.
     - serious
     - Not adopted. The wire budget quotes the figure for information only.
     - None yet
   * - Moves between chains can split an interleaved group
     - Step 5's exchanges, reorder's exchanges and ``-previous`` move single
       cells once a group is no longer one unit.
     - moderate
     - Group membership would have to bind every move, and ``check`` would
       have to assert it.
     - None yet
   * - The report counts the wrong links
     - Only cross-gate links that capture later than they launch fail, about
       half after the tree and none before it.
     - minor
     - ``check`` after the tree would list late-capture links with their
       skew.
     - None yet

Revision review
---------------

The plan was revised after the first routed runs of the router, which gave
a baseline that bar 4 could not be measured against. A reviewer who had no
part in the revision read it with the requirements and the whole plan. The
five findings below are all *serious*.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Holding ``scan_en`` at 0 leaves the scan links in the functional mode
     - The kit's scan flops time ``SCD`` against ``CLK`` with no condition
       on ``SCE``. With A/Q on B/SCD and ``SCE`` at 0, OpenSTA still checks
       hold at B/SCD, so the flow's functional hold repair pads every scan
       link whose capture clock is late, and bar 4's functional hold then
       compares chain orders.
     - serious
     - The functional constraints exclude every ``SCD`` pin and every
       lockup latch's data pin, with the reason, and the router testbench
       asserts that ``scan_en`` stays at 0 in functional mode.
     - The testbench assertion, seen to fail with ``scan_en`` raised in
       mid-traffic (Router rebuild for a fixed baseline, section Fixes);
       the first release run's baseline functional hold reports at both corners
       list no ``SCD`` endpoint (Router rebuild, section First release run,
       Baseline); in the 9.5 ns release run the baseline's functional hold
       is met at both corners while its shift hold fails on 1 and 5 scan
       links (``runs/router/release_9p5/slack_baseline.txt``). In the
       7.5 ns ni_clk release run the baseline's functional hold misses
       only at port inputs (``link_in_data``), none at an ``SCD`` pin
       (``runs/router/release_7p5/slack_baseline.txt``, hold by class)
   * - Repair after ``reorder`` could run in the shift mode
     - Reading the shift constraints makes the test clock the session's
       only clock, and a repair after the hook would then repair the wrong
       mode in the tool's run alone.
     - serious
     - ``reorder`` times the shift mode in a child process, and the post-tree
       hook stops with FLW-0930 unless the session's clocks are the
       functional ones, in both runs.
     - ``functional_clocks_fail_after_shift_sdc`` and its neighbours in
       ``tests/unit/functional_clocks.test``; the hook's line in every
       variant's ``4_1_cts.log``
   * - The start depends on the clock periods
     - Synthesis, the floorplan's timing repair and timing-driven global
       placement use the period, so a candidate period run from a start
       placed for another period is not what the stock flow gives there,
       and turning the steps off weakens the stock flow.
     - serious
     - The stock steps stay on. Each candidate period runs as a complete
       flow from synthesis, and the chosen period's global-placement
       database becomes the frozen start.
     - Router rebuild, sections Clock study, First release run, Release 1.0
       run and The 9.5 ns release run, with each candidate's complete run
       (targets ``router-period-*``): the 9.5 ns candidate met in the
       release 1.0 run, so the start was rebuilt from synthesis at 9.5 ns,
       where the baseline meets with 1.2% to spare; the 9.0 ns candidate
       stopped at global route. Section The 7.5 ns ni_clk release run: the
       start rebuilt from synthesis at ni_clk 7.5 ns, and the 7.0 ns
       candidate run beside it as a complete flow (routed; ``ni_clk``
       +0.516 ns, ``clk`` -0.114 ns). Sections The first make at 9.7 and
       6.5 ns and The 9.7 and 6.5 ns release run: the start rebuilt from
       synthesis at 9.7/6.5 ns, where the baseline meets with 2.4% and
       3.3% to spare, beside the candidates 9.9/6.5 ns (meets) and
       9.7/6.2 ns (stopped at global route), each a complete flow
   * - DRC compared by count hides new violations
     - The baseline's deck reports five markers of one rule. In the tool's
       run one goes and a new one appears beside a lockup latch, and the
       count stays at five.
     - serious
     - Markers are matched by rule and location, and any marker that the
       baseline lacks is a new violation.
     - ``scripts/bar4_table.py``, seen to fail on a report with one moved
       marker at an equal count (``new_drc_marker`` in
       ``tests/checks/check_bar4_table.py``); the bar 4 table of the routed
       runs (Router rebuild, sections The 9.5 ns release run and The 7.5 ns
       ni_clk release run: no marker in the baseline or the tool's whole
       pass; The 9.7 and 6.5 ns release run: no DRC marker, two new routing
       markers in the tool's whole pass, which fail bar 4; The
       channel-legaliser release run: no DRC or routing marker in the
       baseline or the tool's whole pass, bar 4 met with a zero-width
       band)
   * - The first two bar 1 attempts were not measured on a valid start
     - Both were routed with detailed routing stopped after iteration 4 on
       a start that the revision replaces, so a third miss on the new start
       would close bar 1 after one valid attempt.
     - serious
     - Contiguous groups with reorder and gate cloning by region run again
       on the new start, and only attempts routed to completion and judged
       there count.
     - Router rebuild, section First release run, Attempts one and two: both
       reran routed to zero violations on the release start and were
       judged; both miss bar 1 (+37.2% and +31.8%). In the 9.5 ns release
       run, on the 9.5 ns start, whole blocks route +35.8%, clones +33.2%
       and the third attempt, the order inside blocks, +29.0%, each routed
       to zero violations and judged; in the 7.5 ns ni_clk release run
       +35.1%, +31.6% and +25.2%; in the 9.7 and 6.5 ns release run whole
       blocks +39.7% and the order inside blocks +31.2%, while clones
       stopped at global route

Review of the synchronised resets
---------------------------------

The reset scheme was rebuilt after a listing of the synthesised netlist
showed a reset of one domain reaching registers of the other reset domain
through logic, where an assertion just before a clock edge could be taken by
some registers and missed by others. Each reset is now sampled as data in its
own domain, a qualifier closes the domain's ports and crossing writes one
edge before its clear, and each domain's reset clears the other domain's
FIFO half through a second synchroniser. A reviewer who had no part in the
change read it in the block document with the requirements, and worked
pulses, clock ratios, overlapping resets, power-up and test mode through it
by hand.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A packet's commit moved the Gray pointer by several bits
     - A five-flit packet moved the published pointer from 0 to 5 in one
       edge, Gray 00000 to 00111. The reader's synchroniser could settle on
       00100 (7) and read two entries that were never written.
     - serious
     - The FIFO commits a packet with its tail flit and publishes the
       committed entries one a cycle.
     - The FIFO bench (``make router-bench-fifo``) checks that each
       synchronised pointer changes one bit a cycle at four clock ratios
       with writer aborts; it fails on the earlier FIFO at its first
       multi-entry commit and passes 144 of 144 seeded runs on this one
       (Router reset crossings, section Benches)
   * - A writer's own reset could leave unpublished entries
     - With ``ni_rst_n`` alone, a message whose head was written at E1 and
       whose commit would fall at E3 stays in the writer's private pointer,
       and the next message's flits follow it.
     - serious
     - The RTL already drops them: the writer's qualifier clears the
       uncommitted offset at E3. The block document now says so, and lists
       a partly written packet as dropped.
     - The FIFO bench closes the writer in mid-packet about once in 200
       cycles and checks that no aborted packet is read (Router reset
       crossings, section Benches)
   * - Partners that leave reset one edge apart could start without credits
     - A router that loads its credits while ``link_out_ready`` is low
       never loads them when its partner rises one edge before it.
     - moderate
     - The RTL resets every credit count to full and launches only while
       ``link_out_ready`` is high. The block document now says so.
     - None: the bench's link partners leave reset on the same edge as
       the router (known issues)
   * - Edge counts through the second synchroniser ignored its window
     - ``ni_clk`` at 12 ns and ``clk`` at 2.5 ns: the router's reset
       changes inside the first stage's window of ``u_router_side_rst``,
       and ``ni_tx_ready`` falls one edge later than the table said.
     - moderate
     - The table counts those edges like E1, and states that the writer's
       free count is undefined while only the reader's half is in reset.
     - The bench's port rules allow that edge (Router reset crossings,
       section Benches); zero-delay simulation never produces the window
   * - The prose and the table disagreed on when ports close
     - The prose closed every port at E2, while ``link_ready`` falls at E3
       and a flit is taken at E3.
     - moderate
     - The document names what closes at E2 and what follows the
       registers, and the ports table gives ``link_ready``'s edges.
     - Document only
   * - Power-up, test-mode exit and overlapping resets were not covered
     - At power-up the pin does not change, so E1 is undefined; after test
       mode the FIFO halves hold unrelated scanned states; the table did not
       say that test mode also bypasses the qualifiers.
     - moderate
     - The document counts power-up from the first clock edge, asks for a
       reset after test mode, and says that test mode holds every internal
       reset and qualifier released.
     - The bench's fourth phase asserts both reset pins in test mode and
       checks that ``link_ready`` and ``ni_tx_ready`` stay high
