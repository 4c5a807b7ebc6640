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

The figures below come from the runs recorded under `runs/`, on the sources
of the commits named there. The routed figures are the twelfth runs'
(Router baseline, section Twelfth baseline; excerpts in
`runs/router/twelfth`), made with commit `2ff981e`'s flow, which added a
hold margin at the SRAM inputs after the eleventh runs (section Eleventh
runs) had found every hold miss there. The thirteenth runs rebuilt the
start, the baseline and the tool's two runs on a new machine from commit
`24fc1c1` with make and repeated every one of these figures exactly
(section Thirteenth runs).

| Item | Status | Figure and record |
|---|---|---|
| `escan stitch` on the full router | runs | 8,308 scan cells on 16 chains of 519 to 520 (limit 530) in 29 s; `escan check` and the shift testbench pass on the stitched and on the routed netlist (`runs/router/stitch_pass.md`, Router baseline section Tenth runs) |
| `escan reorder` on the full router | runs | 1,354 links changed and 78 hold cells in 199 s after the tree (`runs/router/reorder_pass.md`); routed, `escan check` and the shift testbench pass, and the routed scan wire is 1.3% below the stitch-only run's (2.4% in the eleventh runs) |
| Bar 1, scan wire 10% below the stock order | not met, after two attempts | routed scan wire 341,218 um for the tool's stitch-only chains and 336,625 um with reorder, against 267,788 um for the stock chains (+27.4% and +25.7%); the link-cost estimate gave the same gap (`runs/router/wire_budget.md`). The second attempt, gate cloning by region, routed in the thirteenth runs at 338,338 um (+26.3%) |
| Bar 2, no shift-mode hold violation | met in the twelfth and thirteenth runs | sign-off of the tool's stitch-and-reorder run, and of the same pass with gates cloned: no shift-mode hold endpoint below zero at the slow, typical or fast corner (worst +0.106 ns slow, +0.043 ns fast); the stock chains leave 2 (slow) and 16 (fast) scan links below zero, worst -0.186 ns; the stitch-only run, without reorder, leaves one scan-in port at -0.036 ns |
| Bar 3, lengths, balance and shifting | met on the routed netlist | the tool's chains are 519 to 520 and pass `escan check` and the shift testbench on `6_final.v`; the stock chains fail both (lengths 495 to 530, eight rising-to-falling links without a latch, chains 2 and 10 shift four cycles short) |
| Bar 4, functional timing, DRC, area | not met | against the twelfth baseline, the tool's full pass has 0.6% less cell area (964,190 against 970,394 um2), better functional hold (3 endpoints at the fast corner, worst -0.029 ns, against 3 and 19, worst -0.186 ns) and better worst setup slack (-2.514 against -5.091 ns), but 513 failing setup endpoints against 454, TNS -361.9 against -303.2 ns, and more routing (29 against 6) and DRC deck violations (10 against 1); routing and DRC fail for both (known issue 2). The reversed stock chains, with no tool, moved TNS to -124.9 ns and routing to 81 (known issue 15). The whole pass with gates cloned by region has 1.5% less area, 420 failing setup endpoints and TNS -189.5 ns, and no hold miss, but 199 routing violations, DRC M2.b 10, M5.b 10 and TM1.b 24, and recovery -0.106 ns on the baseline's eight reset endpoints (Router baseline, section Thirteenth runs) |
| Reduced router in CI | passes | stitch, reorder, flow, `escan check`, shift testbench and scan wirelength on the routed database |
| Planted faults | caught | 5 of 5 (`runs/faults.md`) |
| The scratchpad block, the netlist drop | not built | |

## Known issues

Each entry is a missed target, a failing or missing check, a part not yet
built or a weakness found in a review or a run.

1. Bar 1 is missed on the router, in the link-cost estimate and routed,
   after two attempts (`runs/router/wire_budget.md`; routed, Router
   baseline, sections Twelfth baseline and Thirteenth runs: 336,625 um with
   contiguous groups and 338,338 um with clones, against 267,788 um). First, with each gating group
   kept contiguous, the tool's chains cost 361,531 um against the stock
   order's 287,963 um (26% above). The 32 interface FIFO entries are gated
   one 131-bit entry at a time and interleaved bit by bit in the placement,
   so a contiguous entry crosses the datapath once per entry. Second, gate
   cloning by region (`clone_gates 150 16`, 235 clones, 7,249 um2) brings
   it to 356,633 um (24% above): the flops of one entry lie 35 um apart
   (median nearest neighbour of the same entry) against 7.8 um to the
   nearest flop of any entry, so the regions' spanning trees still sum to
   about 211,000 um, as the whole groups' do. A contiguous path through a
   group is no shorter than the group's spanning tree in pin-to-pin wire,
   so no ordering of contiguous groups is expected to reach bar 1 on this
   placement (an estimate, since the link cost is not pin-to-pin), and
   the routed run with clones confirmed it. Without the gating constraint the tool
   would be 39% below the stock, and an interleaved gating order
   (`gating_order interleaved`) reaches 19% below, but that gives up shared
   clock branches, so the design review keeps it out of the judged runs.
2. Detailed routing of the full router stops after iteration 4 (the stock
   flow's limit is 64), so every routed variant keeps the violations left
   there and fails sign-off's routing and DRC checks (Router baseline,
   section Ninth baseline). Most of them lie over port 3's SRAM pair
   (x 1,200 to 1,400 um, y 600 to 800 um), where about a hundred nets cross
   on TopMetal1, the only vertical layer over an SRAM, and global routing
   fills it to the last track. Uncapped, the late iterations took 10 to 85
   minutes each on one thread, and the best variant still swung between 3
   and 11 violations after 33 iterations, four hours in. A TopMetal1 derate
   over the SRAMs and the CUGR global router overflowed. Six SRAM
   placements were tried at global route: SRAMs placed by flit half cut
   the placement's wirelength by 11% but left about a hundred crossings per
   inner SRAM at 76.8% utilisation, and upright SRAMs, crossed on Metal5
   instead, came out with a pin wirelength 54% above what the global placer
   reported, which points to the placer not seeing turned pins where they
   are. Next: an upright SRAM as a turned copy of the master, so that the
   placer sees its pins, or a floorplan with fewer nets between the bands.
   The seed reruns (`OR_SEED` 2 and 3) gave detailed-routing databases
   identical byte for byte to the baseline's, on the eleventh and on the
   twelfth baseline, so the noise band has zero width. The reversed stock chains, reported apart from the band, moved
   functional setup at the slow corner from -2.061 to -1.322 ns and the
   router's checker count from 66 to 176 on the eleventh baseline, and
   setup TNS from -302.9 to -124.9 ns and the checker count from 6 to 81
   on the twelfth (Router baseline, sections Eleventh runs and Thirteenth
   runs), so the zero-width band understates how far a small netlist
   change moves the routed figures that bar 4 compares.
3. `escan reorder` moves whole blocks (a gating group, a segment, the cell
   that launches into a lockup latch), then improves the order of the
   blocks in each section and of the cells inside each block by 2-opt and
   Or-opt, and `-inner_order off` runs the block moves alone. The block
   moves alone gave 1.5% of the scan wire estimate at full size, and the
   inner order has not been run on the full router yet. It requires
   `-shift_sdc`, names its hold cells `escan_hold_K`, and times shift mode
   in a child OpenROAD process on a copy of the database. It moves each
   scan-data pin onto the net that drove the old successor's, so no net
   gains a load, but that net's wire can grow with the new branch, and its
   capacitance and slew are not checked against Liberty's limits. On the
   full router it put a port buffer and eight delay cells between
   `scan_in[8]` and its first flop.
4. signoff's early constraint checks pass on the reduced router since the
   design file's clocks and the reset bound were corrected; the planted
   constraint fault is judged against these verdicts. Whole signoff runs of the routed full-size variants fail slack, clocks
   (clock slew 407.9 ps against 150 at the typical corner on 192 pins),
   electrical (slew and capacitance on input buffers and SRAM outputs) and
   routing, in the baseline and the tool's runs alike, and the twelfth
   baseline also fails recovery on eight reset endpoints of `ni_clk`
   (-0.036 ns). The DRC deck fails on Metal2 spacing in every variant
   (twelfth runs: baseline 1, the tool's full pass 10) and on Metal5 and
   TopMetal1 spacing in some, at the spots that detailed routing left
   (known issue 2).
5. The stock stitcher reads falling-edge flops as rising and builds
   rising-to-falling links without latches. On a routed stand-in its chains
   fail the shift testbench (a chain shifts in 61 cycles for 63 cells), and
   the router's stock chains have 8 such links, and the routed baseline fails
   `escan check` and the shift testbench on them where the tool passes.
   The SCANDEF that `scripts/stock_scandef.py` writes for the stock chains
   gives every chain one partition, so `escan check` also flags each stock
   chain for crossing clock keys; those lines are not a fault of the
   chains.
6. The shift-mode exclusions are false paths inside one clock. Their
   evidence is the shift testbench's functional-activity check, run on small
   cases and on the stitched and routed full-size netlists of the tool.
7. `stitch` leaves Liberty's fanout, capacitance and slew limits to the
   flow's `repair_design`, which follows it. Run after repair, it would
   break them.
8. A design linked with its module nets is refused, not edited, since the
   edits connect flat nets only. A clock root is refused only where it
   follows every source in both polarities, so a root that takes one clock
   in both polarities and another clock in one (a four-input multiplexer)
   is still stitched with the edge of its unate inputs.
9. The shift testbench runs with zero delay, so a missing latch between two
   rising trees still shifts there; that case rests on shift-mode hold
   sign-off.
10. The reduced router is judged by CI's own checks and by signoff's early
    constraint checks, not by a whole signoff run, because signoff's design
    file cannot set the reduced parameters.
11. Gate cloning was routed once on the full router (thirteenth runs,
    `make router-escan-clone`). Its clones are placed at their regions'
    centroids and left to the flow's legalisation, and they add a load to
    each gate's enable and test-enable nets (the router's test-enable net
    goes from 38 loads to 273) for `repair_design` to buffer. Sign-off's
    equivalence check passes on the routed netlist with 235 clones, but the
    clones' clock trees add routing: detailed routing left 969 violations
    against 185 without clones, and the routed scan wire did not fall.
12. Before the flow's own hold repair, the tool's shift-mode timing of the
    full router lists about 630 endpoints below zero that are not scan
    endpoints, the worst SRAM data inputs (`A_DIN`, down to -0.02 ns at the
    fast corner). The shift constraints leave them timed, and reorder does
    not repair them.
13. The banked scratchpad, the second test block, and the router netlist
    drop with a third virtual channel are not built.
14. The flow's hold margin at the SRAM inputs (0.25 ns, set on their clock
    pins after the tree) comes from one traced path of the eleventh runs,
    where sign-off read hold 0.19 ns below the flow's estimate at global
    route, and was judged by one run of each variant (the twelfth). With
    the flow's 0.05 ns every variant missed hold at up to 46 SRAM inputs
    (worst -0.171 ns); with 0.25 ns none did. Bar 2 rests on that single
    run, and another floorplan may need another margin.
15. The worst functional setup slack moves by several nanoseconds between
    nearly equal netlists: -2.061 ns (eleventh baseline), -1.322 ns (its
    reversed chains) and -5.091 ns (twelfth baseline, with 2,031 hold
    buffers where the eleventh had 1,489). The twelfth baseline's worst
    path runs through an `sg13g2_buf_1` that drives 611 fF with a 3.8 ns
    slew. Worst slack alone therefore says little about bar 4, so failing
    endpoints and TNS are reported beside it, and bar 4 is counted as not
    met on those. TNS moves as well: the reversed stock chains of the
    twelfth baseline read -124.9 ns against the forward order's -302.9 ns.
    In every run 79 to 88% of the failing endpoints lie in three register
    groups (the output registers, `out_data_q` and port 4's input
    registers), and the tool's extra misses on the output registers were
    traced to the sizing that timing repair chose for the same
    `repair_design` buffer tree on their select lines (`sg13g2_buf_8` in
    the baseline's second stage, `buf_2` in the tool's runs), on nets that
    scan does not touch (Router baseline, section Thirteenth runs). No
    change to the tool that would narrow this gap is known, and the flow's
    repair of these trees is part of the frozen baseline.
16. The reorder's hold margin (0.05 ns) does not cover the change in scan
    hold slack from its own estimate to the extracted router. Measured on
    the thirteenth runs' tool pass with the flow's later hold buffers taken
    out (`runs/router/scan_hold_margin.md`), 21 scan links would miss hold
    at the fast corner (worst -0.069 ns), all where the capture clock's
    leaf net has two to four times its estimated wire capacitance from
    coupling. The change on flop and latch links reaches -0.33 ns, and no
    single margin reaches zero misses within the area budget (0.17 ns pads
    882 links and leaves 4, 0.30 ns pads 8,039). Now that the functional
    constraints exclude every `SCD` pin, nothing else pads these links.
17. The reorder's shift timing reads the port budgets against the ideal
    clock edge, because its child process does not set `::clock_tree_built`,
    while sign-off measures them from the mean clock arrival. On the full
    router scan-in links look 1.50 ns (fast) and 3.33 ns (slow) worse than
    at sign-off, and scan-out links as much better. 69 of the 78 hold cells
    of the thirteenth runs' reorder sit on scan-in links that sign-off
    passes by more than 1.1 ns, and a scan-out link short of hold would go
    unseen.
