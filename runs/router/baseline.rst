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

No baseline has been routed to the end yet. The seventh run, with the
routing settings of commit ``52ecec2`` and the start rebuilt after the
constraint fix (same DEF hash), routed globally with no overflow and was
stopped in detailed routing, and its finish from its own global route with
detailed routing capped at ten iterations (commit ``c35f5ae``) was in the
post-route antenna repair when this record was written. The baseline's
figures, its signoff verdict, the seed reruns of the noise band and the
reversed-chain run are still to come.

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
       iteration, and detailed routing now stops after iteration 10
       (``DETAILED_ROUTE_END_ITERATION`` of 10 in ``flow/variant.sh``). The runs
       were finished from their own global routes with that setting. The
       TopMetal1 capacity is left as a known issue for the next baseline.
   * - Seventh baseline finished from its global route, with the cap
     - Detailed routing ended its eleven iterations with 458 violations
       (baseline) and 371 (tool's run), then found 39 and 54 antenna
       violations. Each antenna repair round reruns detailed routing with
       the same eleven iterations, up to five rounds. The tool's run ended
       its first round with 802 routing violations and 5 antenna
       violations left, and the baseline was at 896 in its first round's
       last iteration, when the runs were stopped at the end of the
       session.
     - Not fixed yet. The stalled violations make every antenna round as
       slow as the last iterations of the first route. Derating TopMetal1
       for its real pitch is the fix to try first, ahead of any change to
       the antenna repair, which is part of the stock flow.
