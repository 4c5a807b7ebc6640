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
| `router-period-9.5_8.0` | the clock study's candidate beside the committed periods, a complete flow from synthesis with its sign-off (other candidates: `router-period-CLK_NICLK`) |
| `full` | every result above from committed files |

## Status

Release 1.0. Every router figure below comes from the release 1.0 run:
`make full` in a clean clone of commit `ffb4bac` with an empty `build/`,
continued by a second `make -k full` in the same checkout after an
out-of-memory stop (Router rebuild for a fixed baseline, section Release
1.0 run, in `runs/router/rebuild.rst`; excerpts in `runs/router/release`).
The start is in `runs/router/start.rst`, section Release 1.0 start. The
first release run (commit `8f30a1b`) is superseded and stays in the records.

| Item | Status | Figure and record |
|---|---|---|
| Baseline routes clean | met | zero detailed-routing violations in every routed run; DRC deck, routing and equivalence pass |
| Baseline meets functional timing near its clock limit | met at 10.0 ns, not the shortest | setup +0.192 ns, hold +0.059 ns; the 9.5 ns candidate also meets (+0.108 ns) |
| Noise band | run | seeds 2 and 3 equal to the baseline in every bar 4 figure |
| Bar 1, scan wire 10% below the stock order | not met, third attempt | 306,868 um against 240,571 um (+27.6%); whole blocks only +37.1% |
| Bar 2, no shift-mode hold violation | met | none at either corner; the stock chains leave 17 (slow) and 84 (fast) |
| Bar 3, lengths, balance and shifting | met | chains of 519 to 520; check and shift testbench pass |
| Bar 4, functional timing, DRC, area | met | `runs/router/release/bar4.rst`, area +0.98% |
| Equivalence of the tool's run | passes | |
| Electrical check at SRAM outputs | fails in every run | tool's run 3 pins, worst 69.8 fF against 64 fF (known issues, item 4) |
| Gate cloning run | failed global routing | known issues, item 5 |
| The scratchpad block, the netlist drop | not built | the next release |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run.

1. Bar 1 is missed on the router after three attempts. In the release run
   the tool's whole pass with the order inside blocks routes 304,898 um of
   scan wire against the stock chains' 235,622 um (+29.4%). The wire budget
   on the release start prices contiguous gating groups 30.2% above the
   stock order, and their spanning trees alone leave the tool about 10.1%
   above it (Router rebuild, section First release run, Wire budget): the
   interface FIFOs are gated one entry at a time and their entries are
   interleaved bit by bit in the placement.
2. (Superseded by the release 1.0 run, where the baseline meets at 10.0 ns
   but the 9.5 ns candidate also meets, so 10.0 ns is not the shortest
   period.) The first release run's baseline missed functional setup at the slow corner by 0.439 ns at
   10.5 ns, while the 10.0 ns candidate of the same run meets by 0.012 ns,
   so the committed period is neither met nor the shortest. The routed
   slack of the input paths from `link_out_ready` moves by about 0.5 ns
   between runs whose periods differ by 0.5 ns, in both rounds of the
   study. The period was not changed again, since every run rebuilds from
   the start.
3. (Fixed after the first release run.) Equivalence failed on every run of the tool: where the reorder puts a
   hold cell in front of an output port, the port's old net keeps the
   port's name on the driver side, and the written netlist reads as a loop
   through `scan_out[15]`. The database is right and the shift testbench
   passes on the netlist. Not fixed.
4. Sign-off's electrical check still fails at SRAM pins after the added
   repair at global route: SRAM outputs extract at up to 73.4 fF against
   64 fF and two SRAM data inputs reach 0.693 ns against 0.595 ns in the
   tool's run (one output at 69.6 fF in the baseline). The estimate at the
   end of global route read 49 fF on such a net, whose buffer stands about
   330 um from the SRAM pin across the channel's placement blockage. The
   tool's run also ended global route with 7 slew and 1 capacitance
   violations in the estimate; not traced. The flow's tighter limit on
   SRAM outputs does not take effect, and repair does not buffer a net
   routed across an SRAM on TopMetal1 (item 15). That this is what left the
   router's failing outputs was not checked on its database.
5. The gate-cloning run of the release 1.0 run failed the post-route
   hook's incremental global route (GRT-0232); no figure. In the first
   release run the interleaved gating order (information only) failed global routing
   (GRT-0232) after its reorder added 3,396 hold cells on scan links
   against 523 in the contiguous run, so it has no routed figure. The
   hold cells are the likely cause; not traced further. The hook's
   reroutes now allow congestion. On a small case whose global route
   overflows, the hook completes with that and a copy without it stops
   with GRT-0116. The cloning run has not been run again since.
6. `make full` ends with errors: the interleaved run above, and the two
   judges of the stock chains, whose `escan check` and shift testbench
   fail as a result (the judge target fails where sign-off's wrapper keeps
   a FAIL verdict).
7. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches, so the stock chains fail
   `escan check` and the shift testbench. The SCANDEF that
   `scripts/stock_scandef.py` writes for them gives every chain one
   partition.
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
    on the release start they left no shift hold miss, on one run.
14. The flow's hold margin at the SRAM inputs (0.25 ns) comes from the
    eleventh runs and was not measured again on the new floorplan.
15. The flow's clock-sink repair (`flow/clock_sinks.tcl`) and post-route
    repair (`flow/post_global_route.tcl`) are tested on small hand-placed
    cases, with five known misses. The clock-sink repair passes over a leaf
    that stands exactly at its distance limit. The post-route repair
    leaves the nets of the repeaters it inserts at up to 70.7% of the
    case's capacitance limit in the final global-route estimate, over the
    65% that its margin of 35% gives, and its closing count uses the bare
    limit, so it reports them as clean. On a case with one SRAM whose
    outputs drive loads 300 to 390 um away, the hook's 43.5 fF limit on
    the SRAM outputs changes nothing, because the installed OpenROAD's
    timer never reads a capacitance limit set on an instance pin. Repair
    and the closing count keep the views' 64 fF. The two outputs whose
    nets cross the macro stay at 53.8 and 54.8 fF in the estimate, because
    repair_design reads the TopMetal1 part of a route, which the platform
    gives no parasitics, as free wire and finds no place for a buffer.
    With TopMetal1 given its LEF values the same repair buffers both.
16. The banked scratchpad and the router netlist drop with a third virtual
    channel are not built.
