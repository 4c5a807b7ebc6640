# electrum-scan

electrum-scan stitches the scan chains of a placed IHP SG13G2 block and, once
the clock tree is built, reorders them. It is a Tcl package that runs inside
OpenROAD on the open database. It builds balanced chains from the placement,
keeps the flops under one clock gate together on one chain, moves fixed RTL
segments only as a unit, inserts lockup latches wherever a chain crosses a
clock tree or an edge, never edits a dont-touch cell or net, and writes four
results for every run: the edited database, a SCANDEF, a replayable change
list and a report.

The project also holds the test block that the tool is judged on, a
five-port mesh router with virtual-channel input buffers and its network
interface (about 30,000 cells and ten SRAMs on two clocks), taken through the
stock OpenROAD-flow-scripts flow for ihp-sg13g2.

## Using the tool

Inside OpenROAD, after global placement and before the flow's
`repair_design`:

```tcl
lappend auto_path /path/to/electrum-scan/tool
package require escan
escan stitch -spec chains.tcl \
    -slow_liberty $::env(SLOW_LIB_FILES) -fast_liberty $::env(FAST_LIB_FILES) \
    -out build/scan
```

On a saved database, the wrapper runs the same command in a fresh process
and writes the edited database only when the command succeeds:

```sh
bin/escan stitch -db 3_3_place_gp.odb -write_db stitched.odb -spec chains.tcl \
    -slow_liberty "slow.lib ..." -fast_liberty "fast.lib ..." -out build/scan
bin/escan check -db stitched.odb -spec chains.tcl -scandef build/scan/stitch.scandef \
    -slow_liberty "slow.lib ..." -fast_liberty "fast.lib ..."
bin/escan replay -db 3_3_place_gp.odb -write_db replayed.odb build/scan/stitch.changes.tcl
```

Once the clock tree is built, `escan reorder` reorders within the stitched
chains on the real placement and clock arrivals and adds hold cells where a
scan link misses shift-mode hold:

```tcl
escan reorder -spec chains.tcl -scandef build/scan/stitch.scandef \
    -slow_liberty $::env(SLOW_LIB_FILES) -fast_liberty $::env(FAST_LIB_FILES) \
    -func_sdc func.sdc -shift_sdc shift.sdc -out build/reorder
```

A chain specification is a short Tcl file:

```tcl
chains 16
max_length 531
scan_ports scan_in scan_out
scan_enable scan_en
segment status {status_shift_q[*]*}
```

`clone_gates SPAN ?MIN_FLOPS?` in the specification clones each clock gate
whose flops spread wider or taller than SPAN um, one clone for each region,
so that each region is a gating group of its own.

The commands, the chain specification, the SCANDEF, the change list and the
report are defined in [doc/specification.rst](doc/specification.rst). The
faults found in the plan, and the tests and runs that cover them, are in
[doc/design_review.rst](doc/design_review.rst). The router is described in
[blocks/router/doc/router.rst](blocks/router/doc/router.rst).

## Building and testing

You need OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts (`FLOW_HOME`) with
the ihp-sg13g2 platform, the IHP kit (`PDK_ROOT`), tcllib and `signoff`. The
test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs, in order:

| Target | What it runs |
|---|---|
| `unit` | the tool's unit tests (`tests/run_unit.tcl`, small placed cases in `tests/cases`) |
| `checks` | the tests of the independent shift testbench generator, the wirelength script, the bar 4 table, the scan hold comparison and the reset-domain crossing check (`tests/checks`) |
| `reset-crossings` | the reset-domain crossing check on the full-size router's RTL with `test_mode` and `scan_en` at 0, in `build/reset_crossings` (`scripts/reset_crossings.py --help` gives the rules) |
| `router-bench` | the router's self-checking testbench at full size and in the reduced configuration, and the crossing FIFO's own bench |
| `router-reduced` | the reduced router (about 7,500 cells) through the stock flow, stitched by `escan stitch` and reordered by `escan reorder` after the tree, to a routed database |
| `reduced-checks` | `escan check`, the shift testbench and the routed scan wirelength on that database, against the reorder SCANDEF |
| `faults` | every planted fault of `tests/faults/faults.tsv` in a copy of the tree, each of which must make its check fail |

Full-size runs are make targets outside CI. Each stage reruns only when the
content of one of its inputs changes.
Run them with `make -k -j5 full` on a machine of 15 cores and 47 GB: each
sign-off takes one of `SIGNOFF_SLOTS` slots (two by default), since a
sign-off's DRC deck takes about 10 GB beside detailed routes of 5 to 6 GB.

| Target | Result |
|---|---|
| `router-start` | the frozen start, `3_3_place_gp.odb` of the full router |
| `router-baseline` | the stock stitcher on the frozen start and the rest of the stock flow |
| `router-reruns` | the baseline with two other router seeds, and the stock chains reversed |
| `router-escan` | `escan stitch` on the frozen start and the same flow |
| `router-escan-reorder` | `escan stitch`, then `escan reorder` after the tree moving whole blocks only, in the same flow |
| `router-escan-inner`, `router-signoff-escan-inner`, `router-judge-escan-inner` | the tool's whole pass with the order inside blocks (the judged run), its sign-off and its judge |
| `router-escan-interleave`, `router-signoff-escan-interleave`, `router-judge-escan-interleave`, `router-interleave-outcome` | the whole pass with `gating_order interleaved`, for information; the last keeps its outcome (routed, or the flow's error lines where it stops) in `build/judge/router-escan_interleave.outcome` |
| `router-escan-clone`, `router-signoff-escan-clone`, `router-judge-escan-clone` | the same whole pass with `clone_gates 150 16` added to the chain specification, its sign-off and its judge |
| `router-signoff-baseline`, `router-signoff-escan`, `router-signoff-escan-reorder` | `signoff` on each, then slack totals and shift-mode hold by class; the baseline and the tool's whole pass get every block check of a release (timing, routing, drc, placement, equiv, crossings, structure, gatesim, macros, grid, antenna, power, ir, lvs), the others the first five |
| `router-judge-baseline`, `router-judge-escan`, `router-judge-escan-reorder`, `router-judge-reverse` | `escan check`, the shift testbench and the routed scan wirelength on each; a check that fails is kept as JUDGE FAIL in the folder's `summary.txt`, and the target fails only when a check gives no verdict |
| `router-band`, `router-band-reverse` | sign-off of the seed reruns and the noise band; the second prints the reversed stock chains beside it, for information |
| `router-bar4` | the bar 4 table of the tool's stitch-and-reorder run against the baseline and its seed reruns, in `build/signoff/router-bar4.rst` (`scripts/bar4_table.py --help` gives the rules) |
| `router-wire-budget` | the wire budget and the gating groups' spanning trees on the frozen start |
| `router-period-outcome-9.7_6.2`, `router-period-outcome-9.9_6.5` | the clock study's candidates beside the committed periods (clk 9.7 ns, ni_clk 6.5 ns), each a complete flow from synthesis with its sign-off (`build/signoff/router-period-CLK_NICLK`); the outcome, routed or stopped with the flow's error lines, is kept in `build/signoff/router-period-CLK_NICLK.outcome` (any other pair: `router-period-CLK_NICLK`, `router-period-outcome-CLK_NICLK`) |
| `full` | every result above from committed files |

## Status

Release 1.0. Every router figure below comes from the channel-legaliser
release run: `make -k -j5 full` at commit `3133ac8` (clk 9.7 ns, ni_clk
6.5 ns) in a clean clone with an empty `build/`, the start rebuilt from
synthesis to the recorded DEF (Router rebuild for a fixed baseline,
sections Shorts over the SRAM column and The channel-legaliser release
run, in `runs/router/rebuild.rst`; excerpts in
`runs/router/release_legalise`). Commit `d7da390` changed the legaliser
only where this run never went (no fallback in any of its logs; the
router's window is unchanged). When these figures were recorded the two
seed reruns were still in detailed routing: the band and the make's own
bar 4 table are not yet made, and bar 4 below is the committed script's
table with a band of zero width, the strictest reading (known issues,
item 6). The 9.7 and 6.5 ns release run (commit `70d4694`,
`runs/router/release_9p7`), the 7.5 ns ni_clk release run (commit
`bd58b81`, `runs/router/release_7p5`) and the earlier runs are superseded
and stay in the records. The user guide's gating-order figures come from
the 7.5 ns ni_clk release run, the last in which the clone and interleaved
runs routed.

| Item | Status | Figure and record |
|---|---|---|
| Baseline routes clean | met | zero detailed-routing violations; DRC deck, routing, placement and equivalence pass |
| Baseline has no repairable slew or capacitance violation | not met | sign-off's electrical check fails: 6 slew pins at the slow corner (worst 3.59 ns on a net with an antenna diode), one SRAM output at 274 fF, one SRAM input's slew; port skew fails on 4 registers; known issues, item 3 |
| Baseline meets functional timing near its clock limit | met | `clk` +0.022 ns at 9.7 ns (0.2%), `ni_clk` +0.218 ns at 6.5 ns (3.4%), hold +0.162 ns or more; the 9.7/6.2 ns candidate stopped at global route; known issues, item 2 |
| Noise band | not yet made | the seed reruns were still routing; known issues, item 6 |
| Bar 1, scan wire 10% below the stock order | not met, third attempt | 309,826 um against 236,446 um (+31.0%); whole blocks +40.2%; clones stopped at global route; known issues, item 1 |
| Bar 2, no shift-mode hold violation | met | none at either corner in the tool's whole pass (the stock chains leave 6) |
| Bar 3, lengths, balance and shifting | met | chains of 519 to 520 against the limit of 530; `escan check` and the shift testbench pass |
| Bar 4, functional timing, DRC, area | met with a zero-width band | `runs/router/release_legalise/bar4_zero_band.rst`: no failing endpoint at either corner, setup WNS +0.107 ns against the baseline's +0.022 ns, no router or DRC marker in either run, area +0.74%; the make's table with the seeds is not yet made |
| Tool's whole pass routes clean | met | zero detailed-routing violations; sign-off passes every check it ran |
| Equivalence of the tool's run | passes | |
| Electrical check | passes in the tool's whole pass, fails in the baseline | known issues, item 3 |
| Gate cloning run | stopped at global route | GRT-0116 in the first route, three one-track overflows in port 3's channel; routed +31.6% in the 7.5 ns ni_clk run; known issues, item 4 |
| Interleaved gating order | stopped at global route | GRT-0232 after design repair; information only; routed +107.7% in the 7.5 ns ni_clk run |
| Reversed stock chains | routed | +3.6% routed scan wire; misses functional setup by 0.219 ns; information only |
| The scratchpad block, the netlist drop | not built | the next release |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run. Figures name their run;
"the legaliser run" is the channel-legaliser release run of commit
`3133ac8`, "the 9.7 ns run" the 9.7 and 6.5 ns release run of commit
`70d4694`, "the 7.5 ns run" the 7.5 ns ni_clk release run of commit
`bd58b81`, "the 9.5 ns release run" that of commit `489d3ea` (Router
rebuild for a fixed baseline, sections of the same names).

1. Bar 1 is missed on the router after three attempts. In the legaliser
   run the tool's whole pass (order inside blocks) routes 309,826 um of
   scan wire against the stock chains' 236,446 um (+31.0%), whole blocks
   only 331,381 um (+40.2%); in the 9.7 ns run +31.2% and +39.7%; in the
   7.5 ns run the whole pass routed +25.2%, whole blocks +35.1% and gate
   cloning by region +31.6%. The wire budget on the 9.7 ns start prices
   the tool's order 32.3% above the stock order in link cost, and the
   gating groups' spanning trees would still leave contiguous groups near
   287,948 um, 10.6% above it, where bar 1 needs 10% below: the interface
   FIFOs are gated one entry at a time and their entries are interleaved
   bit by bit in the placement, so the gating rule costs more than
   ordering can win back. The interleaved order, outside the rule, routed
   +107.7% with hold cells on 3,385 links in the 7.5 ns run.
2. The clocks are at the shortest periods that the stock flow routed to a
   sign-off that meets, not at a timing limit measured below them. In the
   legaliser run the baseline keeps 0.022 ns of `clk` (0.2%) and 0.218 ns
   of `ni_clk` (3.4%); in the 9.7 ns run 0.230 ns and 0.214 ns. `clk` at
   9.5 ns missed by 0.021 ns in the 7.5 ns run, and the 9.7/6.2 ns
   candidate stopped at the stock flow's global route in both later runs
   (item 17), so no shorter `ni_clk` was timed. The 9.9/6.5 ns candidate
   met in both. The reversed stock chains missed `clk` setup by 0.219 ns
   in the legaliser run on the same start, so 9.7 ns sits at the edge of
   what stitch orders give (item 6). The flow's constraints keep the input
   delays' reference register chosen after the tree while sign-off
   chooses it again on the routed block; in the 7.5 ns run that left port
   hold misses of 0.046 ns, and hold is now repaired to 0.2 ns over the
   estimate to cover the measured gap of 0.155 ns.
3. The baseline fails sign-off's electrical check in the legaliser run,
   where it passed in the 9.7 ns run: at the slow corner six pins over
   the slew limit (worst 3.59 ns against 2.51 ns on a 300 um net from a
   `sg13g2_nor2_1` that carries a diode of the detailed router's antenna
   repair), port 4's first SRAM output `A_DOUT[4]` at 274 fF against
   64 fF (its one load a repeater in port 3's channel), and an SRAM
   `A_BIST_DIN` input over the slew limit at the typical and fast
   corners. It also fails the port-skew check on 4 of 1,473 `clk` port
   registers (0.729 ns against 0.5 ns). Nothing repairs after detailed
   routing, and its antenna repair took five rounds and 261 diodes there.
   Where the repeater and the long net come from was not traced; the
   channel legaliser lets a cell move up to 960 um along its channel
   (item 19), which may have made them, and that was not checked. The
   tool's whole pass passes both checks. In the 7.5 ns run the baseline
   had failed the electrical check too, and the post-route hook now ends
   with a design repair; what that repair costs in setup at full size was
   not measured apart (item 15). The router's constraints set 64 fF on
   the SRAM outputs with `set_max_capacitance`, which the installed timer
   stores but never reads (known miss
   `post_global_route_sram_limit_reaches_timer`); the flow's limit comes
   from the run-time copy of the SRAM views.
4. Gate cloning stopped at the stock flow's first global route in the
   legaliser run (GRT-0116: three one-track horizontal overflows at
   x = 518 to 526 um, y = 878 to 943 um, inside port 3's channel) and in
   the 9.7 ns run (11 overflows at the SRAM column's edge): the clones'
   extra clock wire does not fit (item 17). In the 7.5 ns run it routed,
   and sign-off failed one functional setup endpoint by 0.354 ns, not
   traced. The hook's congestion test builds a case whose first global
   route already overflows, not one that overflows only after the hook's
   repairs.
5. `make -k -j6 full` ran out of memory on this 47 GB machine in the
   9.5 ns release run; with `-j5` and two sign-off slots the later runs
   had none. The sign-offs queue for their slots behind the flows, and
   the baseline's detailed route took 3 h in the legaliser run, so the
   whole make takes longer than a working session: the seed reruns were
   still routing when its figures were recorded, and the tool's whole
   pass was also signed off apart in a third slot (same verdicts). In the
   9.7 ns run the sign-offs of the whole-blocks run and of the reversed
   chains were stopped by hand.
6. The band is not made in the legaliser run (item 5); bar 4 there is
   judged with a band of zero width. In the 7.5 ns and 9.7 ns runs both
   seed reruns gave routed databases equal to the baseline's, so the band
   had zero width, while a stitch order alone moves timing: the reversed
   stock chains moved slow-corner setup WNS from +0.022 ns to -0.219 ns
   in the legaliser run and from +0.115 ns to +0.174 ns in the 9.5 ns
   release run. Bar 4's verdict therefore rests on a band that does not
   measure the spread of chain orders.
7. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches, so the stock chains fail
   `escan check` and the shift testbench, and the baseline fails sign-off's
   shift-mode hold on some starts (11 scan links at the fast corner and 4
   at the typical one in the 7.5 ns run; none in the 9.7 ns run; 5 to 6
   at each corner in the legaliser run). The SCANDEF that `scripts/stock_scandef.py` writes for
   them gives every chain one partition.
8. The shift-mode exclusions are false paths inside one clock; their
   evidence is the shift testbench's functional-activity check. The
   functional cut at the scan-data pins rests on the testbench assertion
   that `scan_en` stays at 0.
9. `stitch` leaves Liberty's fanout, capacitance and slew limits to the
   flow's `repair_design`, which follows it. Reorder keeps every net's load
   count but does not check the capacitance or slew of a net whose wire
   grows.
10. A clock root is refused only when no source reaches it in one polarity,
    and a select held constant by an SDC is not seen by stitch.
11. The shift testbench runs with zero delay, so a missing latch between two
    rising trees still shifts there.
12. The reduced router is judged by CI's own checks and signoff's early
    checks, not by a whole signoff run.
13. The reorder's hold margins (0.15 ns and 0.005 ns a clock stage) come
    from the thirteenth runs' measurement (`runs/router/scan_hold_margin.md`);
    on the 7.5 ns start they left no shift hold miss in the four tool
    runs that were timed, and on the 9.7 ns start none in the judged run.
14. The flow's hold margin at the SRAM inputs (0.25 ns) comes from the
    eleventh runs and was not measured again on the new floorplan.
15. The flow's clock-sink repair (`flow/clock_sinks.tcl`) and post-route
    repair (`flow/post_global_route.tcl`) are tested on small hand-placed
    cases, with three known misses (the third is the ignored pin limit of
    item 3). The clock-sink repair passes over a leaf
    that stands exactly at its distance limit. The post-route repair
    leaves the nets of the repeaters it inserts at up to 70.7% of the
    case's capacitance limit in the final global-route estimate, over the
    65% that its margin of 35% gives, and its closing count uses the bare
    limit, so it reports them as clean. The closing design repair after
    the setup repair has two tests on the long-net case at a 2.7 ns clock,
    where the setup repair upsizes reset repeaters and leaves four nets at
    51 to 53 fF against 50 fF: the hook ends with none, and a copy without
    the closing repair (the hook before it, with two counting lines) ends
    with all four. On that case the closing repair takes worst setup slack
    from +0.396 ns to -0.249 ns (read in runs apart from the tests, which
    do not check it), and nothing repairs setup after it; the routed runs
    with it will show what it costs at full size. The tests keep a hold
    margin of 0.05 ns where the router now uses 0.2 ns. No test asserts
    that the setup repair keeps the SRAM output buffers
    (`-skip_buffer_removal`, from one run of the SRAM case at a 5 ns
    clock).
16. A hold cell at a buffered scan-out port keeps the port on its own net,
    and the link into the port is fixed, so the chain's last cell is kept
    and the last link is priced from the port buffer. This is exercised by
    unit tests only: no hold cell landed at a scan-out port in the release
    1.0 run, and the later runs were not read for it.
17. The floorplan has no margin for the stock flow's global route at the
    right edge of the SRAM column, where the read data leave their
    channels, and little inside the channels. Runs stopped there on
    one-track overflows (GRT-0116 in the first route, GRT-0232 in the
    incremental routes after repair) with Metal3 and Metal5 derated by
    20%, then by 15%, and now 10% (the gate-cloning run stops inside port
    3's channel, the interleaved order and the 9.7/6.2 ns candidate after
    design repair), while those layers are 15 to 50% used over the block.
    Wider channels would change the start and have not been tried.
18. The banked scratchpad and the router netlist drop with a third virtual
    channel are not built.
19. Legalisation used to move cells over the SRAMs into the next port's
    channel, and in the 9.7 ns run every short that the tool's whole pass
    kept ran over the SRAM column from such a cell, so bar 4 was not met
    there. The flow now legalises after the tree and at global route in a
    window 60 um high (one row less than an SRAM) and 960 um wide
    (`flow/legalise.tcl`, 12 unit tests), and in the legaliser run no
    cell moved over an SRAM and every routed variant ended at zero
    violations. Not reached: the stock legalisation right after the tree
    (the tree's buffers) and those inside the stock antenna repair, which
    moved five tie cells over the SRAMs in a probe of the global-route
    step; and the channels' crowding at the SRAMs' pin end, which pushes
    cells along the channel instead (item 3).
20. The reset-domain crossing check (`make reset-crossings`) is
    structural. It sees no logical masking beyond constants propagated from
    a reset's synchroniser stages, ends a path at a latch as at a
    flip-flop, and does not judge data registers without a clear that only
    their own clock domain reads (3,555 in the router), output ports, or
    the delay from a reset's last stage through the clear pins, which
    sign-off's timer does not time either.
