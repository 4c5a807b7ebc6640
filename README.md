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
| `router-escan-reorder` | `escan stitch`, then `escan reorder` after the tree, in the same flow |
| `router-escan-clone`, `router-signoff-escan-clone`, `router-judge-escan-clone` | the same whole pass with `clone_gates 150 16` added to the chain specification, its sign-off (with equivalence, without the DRC deck) and its judge |
| `router-signoff-baseline`, `router-signoff-escan`, `router-signoff-escan-reorder` | `signoff` on each, then slack totals and shift-mode hold by class |
| `router-judge-baseline`, `router-judge-escan`, `router-judge-escan-reorder`, `router-judge-reverse` | `escan check`, the shift testbench and the routed scan wirelength on each |
| `router-band` | sign-off of the seed reruns and the noise band |
| `router-bar4` | the bar 4 table of the tool's stitch-and-reorder run against the baseline and its seed reruns, in `build/signoff/router-bar4.rst` (`scripts/bar4_table.py --help` gives the rules) |
| `full` | every result above from committed files |

## Status

The router's flow was rebuilt for a baseline that holds still (Router
rebuild for a fixed baseline, in `runs/router/rebuild.rst`): the SRAMs stand
in one column at the left edge, the functional constraints hold `test_mode`
and `scan_en` at 0 in the flow as in sign-off, the stock flow's timing
steps are back on and detailed routing runs to the stock limit. The figures
below are the clock study's second round (commit `6736fef`, section Clock
study, second round), on the start at 10.5 ns and 8.0 ns. That start is not
yet the committed frozen start, the band (seed reruns), the reversed
chains, gate cloning and the interleaved order have not run on it, and its
sign-off left out the DRC deck and equivalence, so every bar below is
provisional and the figures of earlier starts are superseded.

| Item | Status | Figure and record |
|---|---|---|
| Baseline routes clean | met on every run of the new floorplan | zero detailed-routing violations at the stock iteration limit in all six stock runs; the first round's 10.5 ns baseline also passed the DRC deck and equivalence |
| Clocks near their limit | found, not yet committed | 10.5 ns and 8.0 ns meet functional setup and hold at both corners with 0.201 ns (1.9%) to spare; 10.0 ns misses by 0.223 ns |
| `escan stitch` and `escan reorder` at full size | run | stitch 9.0 s, reorder 254 s with the order inside blocks (16 s of it) |
| Bar 1, scan wire 10% below the stock order | not met, third attempt | routed 306,631 um against 236,795 um (+29.5%) with the order inside blocks; the first two attempts were not rerun on the new start |
| Bar 2, no shift-mode hold violation | met on this run | no shift-mode hold endpoint below zero at either corner; the stock chains leave 3 at the fast corner |
| Bar 3, lengths, balance and shifting | met | chains of 519 to 520, `escan check` and the shift testbench pass on the routed netlist; the stock chains fail both |
| Bar 4, functional timing, DRC, area | not met | area +1.09%, functional hold met, but setup at the slow corner misses by 0.137 ns on one endpoint where the baseline meets; DRC not run; no band |
| Reduced router in CI | passes | stitch, reorder, flow, `escan check`, shift testbench and scan wirelength |
| Planted faults | caught | 6 of 6 (`runs/faults.md`) |
| Release 1.0 run from a clean checkout | not run | |
| The scratchpad block, the netlist drop | not built | |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run.

1. Bar 1 is missed on the router after three attempts. On the second
   round's 10.5 ns start the tool's whole pass with the order inside blocks
   routes 306,631 um of scan wire against the stock chains' 236,795 um
   (+29.5%). The wire budget on the new start prices contiguous gating
   groups 22.2% above the stock order, and their spanning trees alone leave
   the tool 3.0% above it (`runs/router/wire_budget.md`, section New start):
   the interface FIFOs are gated one entry at a time and their entries are
   interleaved bit by bit in the placement. Contiguous groups with whole
   blocks and gate cloning by region were not rerun on the new start.
2. The new frozen start and baseline are not committed. The clock study
   points to 10.5 ns and 8.0 ns (Router rebuild, section Clock study,
   second round), but the design's constraints, design file and limits
   still hold 10.5 ns and 8.5 ns, and the seed reruns, the reversed chains,
   the interleaved order and the gate-cloning run have not run there.
3. Every routed run fails sign-off's constrained check on paths that cross
   from `clk` into scan-data pins of `ni_clk` flops, with only hold cut at
   those pins, and the electrical check on SRAM data pins (slew at
   `A_DIN`, load at `A_DOUT`). Neither cause was traced to its end.
4. Bar 4 is not met on the one judged run: its slow-corner setup misses by
   0.137 ns on one endpoint where the baseline meets, and no DRC deck,
   equivalence or band was run in the second round. The first round showed
   the routed `clk` slack moving by 0.5 ns between periods 0.5 ns apart.
5. The first-attempt run of the tool on the first round's start failed
   global routing with 15 overflows; the cause was not traced.
6. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches, so the stock chains fail
   `escan check` and the shift testbench. The SCANDEF that
   `scripts/stock_scandef.py` writes for them gives every chain one
   partition.
7. The shift-mode exclusions are false paths inside one clock; their
   evidence is the shift testbench's functional-activity check. The
   functional cut at the scan-data pins rests on the testbench assertion
   that `scan_en` stays at 0.
8. `stitch` leaves Liberty's fanout, capacitance and slew limits to the
   flow's `repair_design`, which follows it. Reorder keeps every net's load
   count but does not check the capacitance or slew of a net whose wire
   grows.
9. A clock root is refused only when no source reaches it in one polarity,
   and a select held constant by an SDC is not seen by stitch.
10. The shift testbench runs with zero delay, so a missing latch between two
    rising trees still shifts there.
11. The reduced router is judged by CI's own checks and signoff's early
    checks, not by a whole signoff run.
12. The reorder's hold margins (0.15 ns and 0.005 ns a clock stage) come
    from the thirteenth runs' measurement (`runs/router/scan_hold_margin.md`),
    where no margin within the area budget left zero predicted misses; on
    the new start they left none, on one run.
13. The flow's hold margin at the SRAM inputs (0.25 ns) comes from the
    eleventh runs and was not measured again on the new floorplan.
14. The banked scratchpad, the router netlist drop with a third virtual
    channel and the release run from a clean checkout are not built or run.
