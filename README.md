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

Release 1.0. Every router figure below comes from the registered-ready run
(Router reset crossings, section The registered-ready run, in
`runs/router/resets.rst`; excerpts in `runs/router/release_registered`): in
a clean clone of commit `0413ced` with an empty `build/` (clk 9.7 ns,
ni_clk 6.5 ns), `make -k -j6` of the baseline's and the tool's whole
pass's judge and sign-off targets and of the two seed reruns' sign-offs,
which rebuilt the start from synthesis. The `rtl` and `size` checks of both
layouts ran apart at the same commit. Later commits change documents,
records and the router bench only. The other targets of `make full` (the
reversed chains, the stitch alone, whole blocks, gate cloning, the
interleaved order, the wire budget and the clock study's candidates) were
not run on this RTL; their figures in the records come from earlier RTL and
are superseded.

| Item | Status | Figure and record |
|---|---|---|
| Baseline routes clean | met | zero detailed-routing violations, no antenna net left; routing, DRC deck, antenna and LVS pass |
| Baseline meets functional timing near its clock limit | met | `clk` +0.284 ns at 9.7 ns (2.9%), `ni_clk` +0.259 ns at 6.5 ns (4.0%), hold +0.117 ns or more at both corners; before the change -0.610 ns on `clk` (known issues, item 2) |
| Noise band | zero width | both seed reruns (`OR_SEED` 2 and 3 from the baseline's global route) give a routed database byte-identical to the baseline's, and their sign-offs the same figures (`runs/router/release_registered/band.txt`); known issues, item 6 |
| Bar 1, scan wire 10% below the stock order | not met, third attempt | 309,153 um against 240,734 um (+28.4%); known issues, item 1 |
| Bar 2, no shift-mode hold violation | met | none at either corner in the tool's whole pass, worst +0.057 ns |
| Bar 3, lengths, balance and shifting | met | chains of 520 to 521 against the limit of 531; `escan check` and the shift testbench pass |
| Bar 4, functional timing, DRC, area | met | `runs/router/release_registered/bar4.rst`, band of the two seed reruns: no setup or hold miss in either layout (setup WNS +0.290 ns against +0.259 ns at the slow corner), no router or DRC marker, area +0.96% |
| Tool's whole pass routes clean | met | zero detailed-routing violations, no antenna net; every sign-off check run passes, `clk` setup +0.392 ns, `ni_clk` +0.290 ns |
| Sign-off checks run on both layouts | pass | crossings, structure, equiv, rtl, size, gatesim, placement, macros, grid, routing, antenna, power, ir, drc, lvs and the timing group (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions); `design`, `bench`, `coverage` and `mutants` pass on the RTL; `frozen`, `rebuilt`, `levels`, `goals` and `faults` have nothing to judge |
| Sign-off checks not run | listed | `lock` (compares the project with a folder outside it) and `record` (no committed row of figures in `runs/signoff.csv`; known issues, item 22) |
| Reset-domain crossings | pass | `make reset-crossings` on the RTL; sign-off's `crossings` on both layouts |
| Gate cloning, interleaved order, reversed chains | not run on this RTL | last routed in the 7.5 ns ni_clk run (+31.6% and +107.7%); known issues, item 4 |
| The scratchpad block, the netlist drop | not built | the next release |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run. Figures name their run;
"the registered-ready run" is that of commit `0413ced` and "the reset run"
the synchronised-reset run of commits `dca971b` and `eb5575d` (Router reset
crossings, sections of the same names), "the legaliser run" the
channel-legaliser release run of commit `3133ac8`, "the 9.7 ns run" the 9.7
and 6.5 ns release run of commit `70d4694`, "the 7.5 ns run" the 7.5 ns
ni_clk release run of commit `bd58b81`, "the 9.5 ns release run" that of
commit `489d3ea` (Router rebuild for a fixed baseline, sections of the same
names).

1. Bar 1 is missed on the router after three attempts. In the
   registered-ready run the tool's whole pass (order inside blocks) routes
   309,153 um of scan wire against the stock chains' 240,734 um (+28.4%),
   in the reset run +25.7%; in the legaliser run
   +31.0% and whole blocks +40.2%; in the 7.5 ns run the whole pass routed
   +25.2%, whole blocks +35.1% and gate cloning by region +31.6%. The wire
   budget on the 9.7 ns start priced the tool's order 32.3% above the stock
   order in link cost, and the gating groups' spanning trees would still
   leave contiguous groups near 287,948 um, 10.6% above it, where bar 1
   needs 10% below: the interface FIFOs are gated one entry at a time and
   their entries are interleaved bit by bit in the placement, so the gating
   rule costs more than ordering can win back. The interleaved order,
   outside the rule, routed +107.7% with hold cells on 3,385 links in the
   7.5 ns run. The wire budget was not rerun on the last two starts.
2. Both layouts of the reset run missed `clk` setup at 9.7 ns on paths
   from `link_out_ready` (baseline -0.610 ns). The allocators now read that
   port through a register and it gates only the launch, and repair works
   on wire capacitance fitted to sign-off's extraction at each corner
   (`flow/repair_parasitics.tcl`); both layouts of the registered-ready
   run meet every clock with 0.26 ns or more. The fit comes from one
   routed layout (the reset run's baseline), the resistances were not
   fitted, and the flow's global-route estimate still disagrees with
   sign-off path by path: on the reset run's baseline it read one long
   crossbar net 0.44 ns too fast and the traffic counters 0.4 ns too slow
   after the fit. The flow's constraints keep the input delays' reference
   register chosen after the tree while sign-off chooses it again on the
   routed block (0.053 ns on the reset run's worst path); hold is repaired
   to 0.2 ns over the estimate to cover such gaps. The clock study was not
   rerun on this RTL.
3. Neither layout of the registered-ready run keeps an antenna net after
   the detailed router's repair; the reset run's baseline kept one
   (`link_in_data[348]`, ratio 630 against 200). In the legaliser run the
   baseline had failed the electrical check (a 300 um net with an antenna
   diode at 3.59 ns of slew, an SRAM output at 274 fF) and port skew on 4
   registers, whose cause was not traced. The router's constraints set
   64 fF on the SRAM outputs with `set_max_capacitance`, which the
   installed timer stores but never reads (known miss
   `post_global_route_sram_limit_reaches_timer`); the flow's limit comes
   from the run-time copy of the SRAM views.
4. Gate cloning, the interleaved order, the reversed stock chains, the
   stitch alone and whole blocks were not run on the last two RTLs. In
   the legaliser run gate cloning stopped at the stock flow's first global
   route (GRT-0116: three one-track horizontal overflows inside port 3's
   channel) and the interleaved order at the incremental route after
   design repair (GRT-0232); both routed in the 7.5 ns run. The hook's
   congestion test builds a case whose first global route already
   overflows, not one that overflows only after the hook's repairs.
5. `make -k -j6 full` ran out of memory on this 47 GB machine in the
   9.5 ns release run; with `-j5` and two sign-off slots the later runs
   had none. No `make full` ran to its end in one session: in the
   legaliser run the baseline's detailed route alone took 3 h beside the
   other variants. In the registered-ready run, with only the baseline, the
   tool's whole pass and then the two seed reruns, the start took 5 minutes
   and each detailed route's first pass about 25 minutes.
6. The band has zero width: in the registered-ready run, as in the reset,
   7.5 ns and 9.7 ns runs, both seed reruns gave routed databases
   byte-identical to the baseline's, while a stitch order alone moves timing (the reversed stock
   chains moved slow-corner setup WNS by 0.24 ns in the legaliser run).
   Bar 4's verdict therefore rests on a band that does not measure the
   spread of chain orders.
7. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches, so the stock chains fail
   `escan check` and the shift testbench, and the baseline fails sign-off's
   shift-mode hold on some starts (2 scan links at the fast corner in the
   reset run, 5 to 6 at each corner in the legaliser run, none in the
   9.7 ns and registered-ready runs). The SCANDEF that `scripts/stock_scandef.py` writes for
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
    they left no shift hold miss in the judged run of the 9.7 ns, the
    legaliser, the reset and the registered-ready runs. The repair after
    the tree now works on fitted parasitics, but the reorder before it still
    reads the nominal estimate that the margins were measured on.
14. The flow's hold margin at the SRAM inputs (0.25 ns) comes from the
    eleventh runs and was not measured again on the new floorplan.
15. The flow's clock-sink repair (`flow/clock_sinks.tcl`) and post-route
    repair (`flow/post_global_route.tcl`) are tested on small hand-placed
    cases, with five known misses (the third is the ignored pin limit of
    item 3). Two SRAM tests of the post-route repair no longer start inside
    their own bounds: with the fitted slow-corner capacitance at global
    route the case's SRAM outputs start at up to 67.6 fF, over the views'
    64 fF, and the target of 64 fF / 1.47 that they check against was
    measured on the nominal estimate and not again. In copies without the
    starting check the hook left every output at 36.2 fF or less. The clock-sink repair passes over a leaf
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
    cells along the channel instead.
20. The reset-domain crossing check (`make reset-crossings`) is
    structural. It sees no logical masking beyond constants propagated from
    a reset's synchroniser stages, ends a path at a latch as at a
    flip-flop, and does not judge data registers without a clear that only
    their own clock domain reads (3,555 in the router), or output ports.
21. The resets are synchronised on both edges, so each reset pin must be
    held low for five periods of the slower clock with both clocks running
    (Mesh router block, section Clocks and resets); a shorter pulse can
    clear one half of a crossing FIFO and not the other, and no check
    enforces the rule at the ports. Each domain's registers are cleared
    from its synchroniser's last stage through the clear pins, a path that
    sign-off's timer does not time: an OpenSTA search with preset and clear
    arcs enabled did not end in 35 minutes on the routed baseline. The
    registers of other reset domains see those clears only through
    qualifiers that close one edge earlier, which the reset crossing check
    confirms on the RTL. Link partners that leave reset one edge apart from
    the router, and the edges one later that a synchroniser's window can
    add, are not exercised by the zero-delay bench.
22. Sign-off passes every block check that ran on both layouts of the
    registered-ready run. `record` was not run for want of a committed row
    in `runs/signoff.csv`, and `lock` was not run.
23. The stock setup repair strings long chains of `rebuffer` cells, each
    driving only the next: five of 21 to 32 cells in the tool's whole pass
    of the reset run, one of which lay on its worst path (2.3 ns). The
    flow's chain tracer follows up to 256 in series. Removing all but the
    last cell of each chain was tried on that pass's global-route database
    and dropped, because the chain from `u_ni.u_inject_fifo.offset_q[1]`
    repeated a long scan link and `ni_clk` fell to -2.85 ns without it. The
    chains are not removed, and their cause in the repair was not traced.
24. A full-size bench with `NUM_VC = 3`, made by setting the full bench's
    `NUM_VC` to 3, fails within 150 ns (a head flit inside a packet) on this
    RTL and on the RTL before the resets were synchronised; it was not
    traced, and the netlist drop with a third channel needs it.
25. A channel now asks for a link output only if `link_out_ready` was high
    at the edge before, and a granted flit stays in its buffer if the port
    has fallen at the launch edge. The benches lower two partners' ready 16
    times in traffic, and a mutant that lets link 0 take a flit from its
    buffer while the port is low is caught (sign-off's mutants, 27 of 30
    and 18 of 20 in control logic); before those pulses were added it
    survived. The routed layouts' gate-level simulation ran the bench
    without them.
26. The repair parasitics set a 1.5 ns slew limit on the whole design,
    which would loosen a tighter one if the constraints set it (they set
    none), give a third corner the nominal values, and repeat the
    resistances of `flow/layer_rc.tcl`, which a unit test compares.
