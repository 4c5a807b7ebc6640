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
| `router-band` | sign-off of the seed reruns and the noise band |
| `router-bar4` | the bar 4 table of the tool's stitch-and-reorder run against the baseline and its seed reruns, in `build/signoff/router-bar4.rst` (`scripts/bar4_table.py --help` gives the rules) |
| `router-wire-budget` | the wire budget and the gating groups' spanning trees on the frozen start |
| `router-period-outcome-9.0_8.0` | the clock study's candidate beside the committed periods, a complete flow from synthesis with its sign-off (`router-period-9.0_8.0`); its outcome, routed or stopped with the flow's error lines, is kept in `build/signoff/router-period-9.0_8.0.outcome` (other candidates: `router-period-CLK_NICLK`) |
| `full` | every result above from committed files |

## Status

Release 1.0. Every router figure below comes from the release 1.0 run:
`make full` in a clean clone of commit `ffb4bac` with an empty `build/`,
continued by a second `make -k full` in the same checkout after an
out-of-memory stop (Router rebuild for a fixed baseline, section Release
1.0 run, in `runs/router/rebuild.rst`; excerpts in `runs/router/release`).
The start is in `runs/router/start.rst`, section Release 1.0 start. The
first release run (commit `8f30a1b`) is superseded and stays in the records.
Commits `cedb0a7` and `489d3ea` then set clk to 9.5 ns, priced TopMetal1
in the flow's parasitics and changed the post-route hook (known issues 2
to 4; Router rebuild, section Changes after the release 1.0 run); no
figure below comes from them.

| Item | Status | Figure and record |
|---|---|---|
| Baseline routes clean | met | zero detailed-routing violations in every routed run; DRC deck, routing and equivalence pass |
| Baseline meets functional timing near its clock limit | met at 10.0 ns, not the shortest | setup +0.192 ns, hold +0.059 ns; the 9.5 ns candidate also meets (+0.108 ns); known issues, item 2 |
| Noise band | run, zero width | seeds 2 and 3 equal to the baseline in every bar 4 figure; known issues, item 6 |
| Bar 1, scan wire 10% below the stock order | not met, third attempt | 306,868 um against 240,571 um (+27.6%); whole blocks only +37.1%; known issues, item 1 |
| Bar 2, no shift-mode hold violation | met | none at either corner; the stock chains leave 17 (slow) and 84 (fast) |
| Bar 3, lengths, balance and shifting | met | chains of 519 to 520; check and shift testbench pass |
| Bar 4, functional timing, DRC, area | met | `runs/router/release/bar4.rst`, area +0.98% |
| Equivalence of the tool's run | passes | |
| Electrical check at SRAM outputs | fails in every run | tool's run 3 pins, worst 69.8 fF against 64 fF; known issues, item 3 |
| Gate cloning run | stopped at global route | known issues, item 4 |
| The scratchpad block, the netlist drop | not built | the next release |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run. Figures name their run;
"the release 1.0 run" is the run of commit `ffb4bac` at clk 10.0 ns
(Router rebuild for a fixed baseline, section Release 1.0 run).

1. Bar 1 is missed on the router after three attempts. In the release 1.0
   run the tool's whole pass (order inside blocks) routes 306,868 um of
   scan wire against the stock chains' 240,571 um (+27.6%); whole blocks
   only route 329,748 um (+37.1%). The wire budget on the same start
   prices the tool's order 29.3% above the stock order in link cost, and
   the gating groups' spanning trees would still leave contiguous groups
   near 284,407 um, 7.3% above it, where bar 1 needs 10% below: the
   interface FIFOs are gated one entry at a time and their entries are
   interleaved bit by bit in the placement, so the gating rule costs more
   than ordering can win back. The interleaved order, outside the rule,
   routed 487,269 um (+102.5%) with 3,472 hold cells on its links.
2. The committed clock was not the shortest that meets. In the release 1.0
   run the baseline met functional setup at 10.0 ns (+0.192 ns) and the
   9.5 ns candidate met too (+0.108 ns). Commit `cedb0a7` sets clk to
   9.5 ns, with 9.0 ns as the study's candidate.
3. Sign-off's electrical check fails at SRAM outputs in every routed run
   of the release 1.0 run (tool's run 3 pins, worst 69.8 fF against
   64 fF). Cause (Router rebuild, section SRAM output capacitance): the
   nets cross their SRAM on Metal5 and TopMetal1, which extract above the
   estimate, and `repair_design` priced TopMetal1 wire at zero, since the
   platform gives that layer no parasitics, so it left such nets
   unbuffered (one at 92% of the limit in the estimate). Commit `489d3ea`
   prices TopMetal1 at its LEF values; on a one-SRAM case the hook then
   buffers both crossing outputs (`tests/unit/post_global_route_sram.test`).
   The router's constraints also set 64 fF on these pins with
   `set_max_capacitance`, which the installed timer stores but never reads
   (known miss `post_global_route_sram_limit_reaches_timer`); the flow's
   limit comes from the run-time copy of the SRAM views.
4. The gate-cloning run of the release 1.0 run stopped in the post-route
   hook's incremental global route (GRT-0232, congestion) after its second
   slew and capacitance repair; no figure, and its logs were cleared by a
   rerun. Commit `cedb0a7` allows congestion in those reroutes, so that
   detailed routing and sign-off's routing check judge what is left. Its
   test builds a case whose first global route already overflows, not one
   that overflows only after the hook's repairs.
5. `make full` in the release 1.0 run ended with errors (exit 2): the
   gate-cloning targets above.
6. The band comes from seed reruns whose databases equal the baseline's,
   so it has zero width, while a stitch order alone (the reversed stock
   chains) moves slow-corner setup from +0.192 ns to -0.044 ns in the
   release 1.0 run. Bar 4's verdict therefore rests on a band that does
   not measure the spread of chain orders.
7. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches, so the stock chains fail
   `escan check` and the shift testbench, and the baseline fails sign-off's
   shift-mode hold (17 scan links at the slow corner, 84 at the fast one,
   release 1.0 run). The SCANDEF that `scripts/stock_scandef.py` writes for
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
    on the release 1.0 start they left no shift hold miss, on one run.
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
    limit, so it reports them as clean. The hook's closing setup repair is
    run by those tests but no test asserts its effect, nor that it keeps
    the SRAM output buffers (`-skip_buffer_removal`, from one run of the
    SRAM case at a 5 ns clock); its effect is read from the routed runs
    only.
16. A hold cell at a buffered scan-out port keeps the port on its own net,
    and the link into the port is fixed, so the chain's last cell is kept
    and the last link is priced from the port buffer. This is exercised by
    unit tests only: no hold cell landed at a scan-out port in the release
    1.0 run.
17. The banked scratchpad and the router netlist drop with a third virtual
    channel are not built.
