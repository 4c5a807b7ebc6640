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
max_length 530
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
| `checks` | the tests of the independent shift testbench generator, the wirelength script, the bar 4 table and the scan hold comparison (`tests/checks`) |
| `router-bench` | the router's self-checking testbench at full size and in the reduced configuration |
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
| `router-signoff-baseline`, `router-signoff-escan`, `router-signoff-escan-reorder` | `signoff` on each, then slack totals and shift-mode hold by class |
| `router-judge-baseline`, `router-judge-escan`, `router-judge-escan-reorder`, `router-judge-reverse` | `escan check`, the shift testbench and the routed scan wirelength on each; a check that fails is kept as JUDGE FAIL in the folder's `summary.txt`, and the target fails only when a check gives no verdict |
| `router-band`, `router-band-reverse` | sign-off of the seed reruns and the noise band; the second prints the reversed stock chains beside it, for information |
| `router-bar4` | the bar 4 table of the tool's stitch-and-reorder run against the baseline and its seed reruns, in `build/signoff/router-bar4.rst` (`scripts/bar4_table.py --help` gives the rules) |
| `router-wire-budget` | the wire budget and the gating groups' spanning trees on the frozen start |
| `router-period-outcome-9.7_6.2`, `router-period-outcome-9.9_6.5` | the clock study's candidates beside the committed periods (clk 9.7 ns, ni_clk 6.5 ns), each a complete flow from synthesis with its sign-off (`build/signoff/router-period-CLK_NICLK`); the outcome, routed or stopped with the flow's error lines, is kept in `build/signoff/router-period-CLK_NICLK.outcome` (any other pair: `router-period-CLK_NICLK`, `router-period-outcome-CLK_NICLK`) |
| `full` | every result above from committed files |

## Status

Release 1.0. Every router figure below comes from the 9.7 and 6.5 ns
release run: `make -k -j5 full` at commit `70d4694` (clk 9.7 ns, ni_clk
6.5 ns), in a clean clone whose empty `build/` had received the start
from a first make at commit `f40baaa` with the same start inputs (Router
rebuild for a fixed baseline, sections The first make at 9.7 and 6.5 ns
and The 9.7 and 6.5 ns release run, in `runs/router/rebuild.rst`;
excerpts in `runs/router/release_9p7`). The start is in
`runs/router/start.rst`, section Start at clk 9.7 ns and ni_clk 6.5 ns.
Bar 4 and the band were first made apart from the make, from a sign-off
of seed 3 run apart on the same database while the make's own waited for
a slot; the make's bar 4 and band targets then gave the same tables. The
7.5 ns ni_clk release run (commit `bd58b81`,
`runs/router/release_7p5`), the 9.5 ns release run (commit `489d3ea`) and
the earlier runs are superseded and stay in the records. The user
guide's gating-order figures come from the 7.5 ns ni_clk release run,
where the clone and interleaved runs routed.

| Item | Status | Figure and record |
|---|---|---|
| Baseline routes clean | met | zero detailed-routing violations in the baseline and its seeds; DRC deck, routing, placement and equivalence pass |
| Baseline has no repairable slew or capacitance violation | met | sign-off's electrical check passes at every corner in both modes |
| Baseline meets functional timing near its clock limit | met | `clk` +0.230 ns at 9.7 ns (2.4%), `ni_clk` +0.214 ns at 6.5 ns (3.3%), hold +0.157 ns or more; `clk` 9.5 ns missed in the 7.5 ns ni_clk run, the 9.7/6.2 ns candidate stopped at the stock flow's global route; known issues, item 2 |
| Noise band | both seeds | both seed reruns give a routed database identical to the baseline's, so the band has zero width (known issues, item 6) |
| Bar 1, scan wire 10% below the stock order | not met, third attempt | 311,291 um against 237,234 um (+31.2%); whole blocks +39.7%; clones stopped at global route; known issues, item 1 |
| Bar 2, no shift-mode hold violation | met | none at either corner in the tool's whole pass; on this start the stock chains leave none either |
| Bar 3, lengths, balance and shifting | met | chains of 519 to 520 against the limit of 530; `escan check` and the shift testbench pass |
| Bar 4, functional timing, DRC, area | not met | `runs/router/release_9p7/bar4.rst`: timing met at both corners (setup WNS +0.143 ns against +0.214 ns), no DRC marker, area +1.49%, but sign-off's routing check finds 2 Metal5 shorts that the baseline lacks; known issues, item 19 |
| Tool's whole pass routes clean | not met | 4 detailed-routing violations left after the stock flow's antenna repair; known issues, item 19 |
| Equivalence of the tool's run | passes | |
| Electrical check | passes in the baseline and the tool's whole pass | |
| Gate cloning run | stopped at global route | GRT-0116 in the first route; routed +31.6% in the 7.5 ns ni_clk run |
| Interleaved gating order | stopped at global route | GRT-0232 after design repair, 3,458 links with hold cells; information only; routed +107.7% in the 7.5 ns ni_clk run |
| Reversed stock chains | routed | +5.1% routed scan wire; sign-off stopped by hand (known issues, item 5); information only |
| The scratchpad block, the netlist drop | not built | the next release |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run. Figures name their run;
"the 9.7 ns run" is the 9.7 and 6.5 ns release run of commit `70d4694`,
"the 7.5 ns run" the 7.5 ns ni_clk release run of commit `bd58b81`, "the
9.5 ns release run" that of commit `489d3ea` (Router rebuild for a fixed
baseline, sections of the same names).

1. Bar 1 is missed on the router after three attempts. In the 9.7 ns run
   the tool's whole pass (order inside blocks) routes 311,291 um of scan
   wire against the stock chains' 237,234 um (+31.2%), whole blocks only
   331,434 um (+39.7%); in the 7.5 ns run the whole pass routed +25.2%,
   whole blocks +35.1% and gate cloning by region +31.6%. The wire budget
   on the 9.7 ns start prices the tool's order 32.3% above the stock order
   in link cost, and the gating groups' spanning trees would still leave
   contiguous groups near 287,948 um, 10.6% above it, where bar 1 needs
   10% below: the interface FIFOs are gated one entry at a time and their
   entries are interleaved bit by bit in the placement, so the gating
   rule costs more than ordering can win back. The interleaved order,
   outside the rule, routed +107.7% with hold cells on 3,385 links in the
   7.5 ns run.
2. The clocks are at the shortest periods that the stock flow routed to a
   sign-off that meets, not at a timing limit measured below them. In the
   9.7 ns run the baseline keeps 0.230 ns of `clk` (2.4%) and 0.214 ns of
   `ni_clk` (3.3%). `clk` at 9.5 ns missed by 0.021 ns in the 7.5 ns run
   (+0.115 and -0.114 ns in two other runs), and the 9.7/6.2 ns candidate
   stopped at the stock flow's global route (item 17), so no shorter
   `ni_clk` was timed. The 9.9/6.5 ns candidate met too (+0.228 and
   +0.279 ns). The flow's constraints keep the input delays' reference
   register chosen after the tree while sign-off chooses it again on the
   routed block; in the 7.5 ns run that left port hold misses of
   0.046 ns, and hold is now repaired to 0.2 ns over the estimate to cover
   the measured gap of 0.155 ns.
3. The baseline failed the electrical check in the 7.5 ns run (an SRAM
   output at 221 fF, a hold cell at 376 fF, a buffer input at 3.05 ns),
   left by the post-route hook's setup repair and its reroute. The hook
   now ends with a design repair; in the 9.7 ns run the electrical check
   passes in the baseline and the tool's whole pass. What that repair
   costs in setup at full size was not measured apart (item 15). The
   interleaved order and the 7.0 ns candidate of the 7.5 ns run failed at
   one SRAM output each, not traced. The router's constraints set 64 fF on
   the SRAM outputs with `set_max_capacitance`, which the installed timer
   stores but never reads (known miss
   `post_global_route_sram_limit_reaches_timer`); the flow's limit comes
   from the run-time copy of the SRAM views.
4. Gate cloning stopped at the stock flow's first global route in the
   9.7 ns run (GRT-0116, 11 overflows, 5,091,782 um against the baseline's
   4,554,352 um): the clones' extra clock wire does not fit at the SRAM
   column's edge (item 17). In the 7.5 ns run it routed, and sign-off
   failed one functional setup endpoint by 0.354 ns, not traced. The
   hook's congestion test builds a case whose first global route already
   overflows, not one that overflows only after the hook's repairs.
5. `make -k -j6 full` ran out of memory on this 47 GB machine in the
   9.5 ns release run; with `-j5` and two sign-off slots the 7.5 ns and
   9.7 ns runs had no out-of-memory stop. The sign-offs queue for their
   slots behind the flows, so in the 9.7 ns run the sign-offs of the
   whole-blocks run and of the reversed chains were stopped by hand to
   let the judged run and the seeds through, and seed 3's sign-off was
   also run apart in a third slot. Those two runs have no sign-off
   figure.
6. The band comes from seed reruns whose routed databases equal the
   baseline's (both seeds in the 7.5 ns and 9.7 ns runs), so it has zero
   width, while a stitch order alone (the reversed stock chains) moved
   slow-corner setup WNS from +0.115 ns to +0.174 ns in the 9.5 ns release
   run. Bar 4's verdict therefore rests on a band that does not measure
   the spread of chain orders.
7. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches, so the stock chains fail
   `escan check` and the shift testbench, and the baseline fails sign-off's
   shift-mode hold on some starts (11 scan links at the fast corner and 4
   at the typical one in the 7.5 ns run; none in the 9.7 ns run). The SCANDEF that `scripts/stock_scandef.py` writes for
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
    channels. Runs stopped there on one-track overflows (GRT-0116 in the
    first route, GRT-0232 in the incremental routes after repair) with
    Metal3 and Metal5 derated by 20% (the 7.5 ns start), then by 15% (the
    reversed chains of the 7.5 ns run; the baseline and the 9.7/6.2 ns
    candidate at 9.7/6.5 ns), while those layers are 16 to 50% used over
    the block. The derate is now 10%, one point under the router's
    request; wider channels at that edge would change the start and have
    not been tried.
18. The banked scratchpad and the router netlist drop with a third virtual
    channel are not built.
19. The tool's whole pass does not route clean in the 9.7 ns run, so bar 4
    is not met there. Its first detailed route ended at zero violations;
    the stock flow's antenna repair then inserted 121 diodes, and the
    incremental detailed route ended at the iteration limit with 4
    violations, shorts between signal nets and the supplies over the SRAM
    column: two on TopMetal1 at x = 135 to 137 um and two on Metal5 at
    x = 120 um (`runs/router/release_9p7/route_drc_escan_inner.rpt`).
    Sign-off's routing check counts the two Metal5 shorts. Every timing
    figure of bar 4 is met at both corners, with no DRC deck marker and
    area +1.49%. In the 7.5 ns run the same pass routed clean and met
    bar 4. The cause of the shorts is not traced.
