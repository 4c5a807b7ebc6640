# Router scan wire budget

The wire budget sets the stock stitcher's chains against the tool's chains on
the frozen router start, before the routed comparison of bar 1. Both are
priced on the same placement in two measures:

- the link cost, which is the distance from each scan-data pin to the
  rectilinear spanning tree of the launching cell's functional net, without
  the 20 um lockup penalty (latches are counted on their own);
- the pin-to-pin Manhattan length of every link.

The difference is then split into what the tool gains (partition, port
assignment, ordering) and what its constraints cost (gating groups, fixed
segments, clock keys with their edge order and lockup latches). The tool's
optimiser is run on copies of the model with one constraint removed at a
time, and on the stock partition with the tool's own ordering.

## Running it

`scripts/wire_budget.tcl` runs inside OpenROAD from the repository root:

```sh
openroad -no_init -no_splash -exit scripts/wire_budget.tcl
```

It copies the frozen start and the stock variant's stitched
`3_3_place_gp.odb` into `build/eval/wire_budget/`, traces the stock chains
from `scan_in[k]` to `scan_out[k]` in a second OpenROAD process
(`scripts/wire_budget_trace.tcl`), reads the start into the tool's model and
writes `budget.tsv` (one row for each run), `budget.txt` (the split) and
`groups.txt` (each gating group's box and spanning tree). The
settings are environment variables: `WIRE_BUDGET_START`, `WIRE_BUDGET_STOCK`,
`WIRE_BUDGET_SPEC`, `WIRE_BUDGET_OUT`, `WIRE_BUDGET_SLOW_LIBERTY`,
`WIRE_BUDGET_FAST_LIBERTY`, `WIRE_BUDGET_SEED` and `WIRE_BUDGET_TOOL`. The
last one loads the package from another folder, which is how you price an
earlier version of the tool:

```sh
mkdir -p build/eval/tool_41fc1d4
git archive 41fc1d4 tool | tar -x -C build/eval/tool_41fc1d4
WIRE_BUDGET_TOOL=build/eval/tool_41fc1d4/tool WIRE_BUDGET_OUT=build/eval/wb_41fc1d4 \
  openroad -no_init -no_splash -exit scripts/wire_budget.tcl
```

A run takes about 6 minutes. The script stops with an error when the stock
trace fails, when the stock chains do not hold every scan cell exactly once,
or when its pricing of the full tool run differs from the tool's own totals
by more than 0.5 um. Each of these was seen to fail: on the unstitched start
given as the stock database (`chain 0 net scan_in[0] has 0 scan loads`), on
a chain specification of 15 chains (`the stock chains hold 7778 of 8308
cells on 15 chains`), and on a scratch copy that priced latches at 5 um
(`the tool totals 360368.0 um and the pricing 360413.0 um`).

## Inputs

| Input | Value |
|---|---|
| Frozen start | `build/router/results/ihp-sg13g2/router/base/3_3_place_gp.odb` from sources of commit `48c0471`, DEF hash `6acbd6273c18e5249b8984661bec9c66eb17838cb872e452efe893692a5437de` as in the frozen start record, database SHA-256 `b6ce28bfe32806eb0e7d0fbbfd5e72d951b9b670633adb8844f6c496d6e74238` |
| Stock chains | `build/router/results/ihp-sg13g2/router/stock/3_3_place_gp.odb` of `make router-baseline` on that start, SHA-256 `b99bdaab3e0d59c8aac4930b24973b5aab05948d6f21b2ae9fc68f80ce13f5b1` |
| Chain specification | `blocks/router/constraints/chains.tcl`, 16 chains of at most 530 flops, contiguous gating groups |
| Script | commit `0116173` |
| Tool before tuning | `tool/` of commit `41fc1d4`, the last tool change before the clustering was measured on the router start |
| Tool of the first full-size run | `tool/` of commit `c3d3916`, which the escan variant stitched with (its report gives 361,611.1 um of cost with 4 latches, which is this budget's 361,531.1 um plus 80 um of penalty) |
| Seed | 1, with seeds 2 and 3 rerun for the full tool |

The rows are in `runs/router/escan/wire_budget_41fc1d4.tsv` and
`runs/router/escan/wire_budget_c3d3916.tsv`, copied from the runs in
`build/eval/wb5_41fc1d4/` and `build/eval/wb5_c3d3916/`.

## Results

The start holds 8,308 scan cells. Of these, 4,432 sit in 38 gating groups:
16 entries of the injection FIFO (131 flops each), 16 entries of the
ejection FIFO (129), the depacketiser's flit register (128), four word lanes
(32) and the header (16). Every figure below is in um.

| Run | Link cost, 41fc1d4 | Link cost, c3d3916 | Manhattan, c3d3916 | Latches needed, c3d3916 | Wire inside gating groups, c3d3916 |
|---|---:|---:|---:|---:|---:|
| Stock stitcher's order | 287,963 | 287,963 | 327,059 | 8 | 30,038 |
| Tool, every constraint | 365,360 | 361,531 | 414,500 | 4 | 267,763 |
| Tool, no latch penalty | 365,360 | 361,531 | 414,500 | 4 | 267,763 |
| Tool, every flop taken as rising | 365,219 | 359,267 | 411,288 | 13 | 267,347 |
| Tool, a single clock key | 363,128 | 360,398 | 415,437 | 109 | 265,376 |
| Tool, no gating groups | 177,173 | 176,355 | 229,769 | 1 | 5,916 |
| Tool, no fixed segments | 367,457 | 361,365 | 415,726 | 4 | 267,763 |
| Tool, no groups, segments or keys | 156,024 | 156,024 | 217,746 | 657 | 1,658 |
| Stock partition and ports, tool's ordering | 242,564 | 242,564 | 291,477 | 8 | 28,575 |
| Stock partition, tool's ports and ordering | 242,621 | 242,621 | 291,533 | 8 | 28,727 |
| Tool's partition, groups kept on their chain but not contiguous | 241,522 | 234,134 | 285,942 | 4 | 42,198 |
| Tool, every constraint, seed 2 | 365,441 | 362,398 | 415,293 | 4 | 267,767 |
| Tool, every constraint, seed 3 | 365,076 | 361,620 | 415,082 | 4 | 267,763 |

The latch column counts the links that the lockup table says need a latch,
priced on the real clock keys whatever the run ignored. The stock order needs
8 (rising into falling on one tree) and inserts none, because the stock step
reads every flop as rising. Its chains hold 495 to 530 flops, spread 6
gating groups over more than one chain, and break the status segment. Every
tool run keeps its chains at 519 or 520.

The stock partition cannot be ordered with whole gating groups, because it
splits six of them. Its two rows are therefore ordered with groups,
segments and keys removed, and the partition's gain is measured against the
tool's run with the same three removed.

## Gains and costs

A positive gain shortens the tool's chains against the stock. A positive cost
lengthens them. Each cost is one constraint removed from the full tool, so
the costs overlap, and the interaction row closes the sum.

| Step | Link cost, 41fc1d4 | Link cost, c3d3916 | Manhattan, c3d3916 |
|---|---:|---:|---:|
| Gain of the ordering | 45,399 | 45,399 | 35,582 |
| Gain of the port assignment | -56 | -56 | -55 |
| Gain of the partition | 86,597 | 86,597 | 73,787 |
| Cost of the gating groups | 188,187 | 185,176 | 184,731 |
| of which their contiguity | 123,838 | 127,398 | 128,558 |
| Cost of the fixed segment | -2,097 | 166 | -1,226 |
| Cost of the clock keys | 2,232 | 1,134 | -938 |
| of which the edge order | 141 | 2,264 | 3,212 |
| of which the latch penalty | 0 | 0 | 0 |
| Interaction of the costs | 21,014 | 19,031 | |
| Stock less tool | -77,397 | -73,568 | -87,441 |

The tool's optimiser moves up to about 900 um between seeds (365,076 to
365,441 um before tuning, 361,531 to 362,398 um at `c3d3916`). The segment,
the clock keys and their parts are within a few times that, and they swing
from start to start (the clock keys cost -10,949 um on the start that this
one replaced), so they are not firm figures. The gating groups are far
outside the noise on every start.

## Cause

Without gating groups the tool would be 39% below the stock in link cost
(176,355 against 287,963 um). With them it is 26% above (27% before
tuning), and the segment and the clock keys together cost about 1,300 um.
The cost lies in the 32 crossing FIFO entries. Each entry's flops run along
the datapath, one per bit, and the 16 entries of a FIFO are interleaved in
the same rows. These lines are from
`runs/router/escan/wire_budget_groups.txt`, which gives each group's
bounding box and the Manhattan spanning tree of its scan-data pins:

```
group                                              flops    width   height      tree per_link
u_ni.u_inject_fifo.g_entry\[0\].u_entry_cg           131   1104.6    412.2    6053.1     46.6
u_ni.u_eject_fifo.g_entry\[0\].u_entry_cg            129    846.0    371.2    6054.9     47.3
u_ni.u_flit_cg                                       128    664.1    260.0    3979.1     31.3
u_ni.g_lane\[0\].u_lane_cg                            32   1178.6    325.6    2445.1     78.9
total                                                                       204397.5
```

The stock step walks across the entries bit by bit and spends 30,038 um on
links inside a group. An order that keeps each entry contiguous must cross
the whole datapath once for every entry, and the tool spends 267,763 um
there. The spanning trees of the 38 groups add up to 204,398 um. Even a group
order as short as its own spanning tree would leave the tool near
361,531 - 267,763 + 204,398 = 298,166 um, 4% above the stock, so an ordering
of contiguous groups is not expected to reach bar 1 on this placement. Bar 1
needs 0.9 x 287,963 = 259,167 um or less in this measure.

Keeping each group on one chain, but free to interleave with the other
groups of that chain, costs far less. The tool's own partition ordered that
way gives 234,134 um, 19% below the stock. The design review's section on an
interleaved gating order keeps contiguous groups for every judged run,
because interleaved neighbours no longer share a clock branch, so this
figure is given for information only.

## Earlier starts

The budget was run on each start that this one replaced, and every one gave
the same picture.

| Start (DEF hash) | Sources | Stock | Tool | Tool against stock | Cost of the gating groups |
|---|---|---:|---:|---:|---:|
| `44e9c673...3828fd158` | `0c6fb4b` | 293,798 | 368,117 (`3d5fb09`) | +25% | 195,951 |
| `595b08d0...62b123a` | `c51f0be` | 298,409 | 360,712 (`c3d3916`) | +21% | 183,948 |
| `3be1f4ec...8efc2abf` | `ed71acb` | 288,362 | 357,978 (`c3d3916`) | +24% | 181,293 |
| `6acbd627...2a5437de`, this record | `48c0471` | 287,963 | 361,531 (`c3d3916`) | +26% | 185,176 |

## Not checked

The link cost is an estimate on the placement before resizing and the clock
tree, and bar 1 is judged on the routed block (see the record of the tool's
full-size run). The stock partition rows use the tool's ordering without its
exchange of units between chains, so that the partition stays as the stock
built it. The spanning-tree figure above is a Manhattan estimate between
scan-data pins, not a proven lower bound on the link cost.

## Gate cloning

The second attempt at the gating-group cost divides each spread clock gate
by region (`clone_gates SPAN MIN_FLOPS` in the chain specification). Each
region gets its own copy of `sg13g2_slgcp_1` on the gate's clock, enable and
test-enable nets, so it becomes a small gating group whose cells still share
one clock branch. A chain can then take the regions of all 16 entries in one
part of the datapath before it moves on, instead of crossing the datapath
once for every entry.

You price a setting by adding its line to a copy of the chain specification
and pointing `WIRE_BUDGET_SPEC` at it:

```sh
cp blocks/router/constraints/chains.tcl build/eval/clone_150_16/chains.tcl
echo "clone_gates 150 16" >> build/eval/clone_150_16/chains.tcl
WIRE_BUDGET_SPEC=build/eval/clone_150_16/chains.tcl WIRE_BUDGET_OUT=build/eval/wb_clone_150_16 \
  openroad -no_init -no_splash -exit scripts/wire_budget.tcl
```

The script reads the start with `escan::read::model`, which clones the gates
into the model, so every row of the budget (the relaxed rows too) starts from
the cloned groups.

### Inputs

| Input | Value |
|---|---|
| Frozen start | copy of the start above, DEF hash `6acbd6273c18e5249b8984661bec9c66eb17838cb872e452efe893692a5437de`, database SHA-256 `b6ce28bf...e74238` |
| Stock chains | copy of the stock database above, SHA-256 `b99bdaab...ce13f5b1` |
| Tool | `tool/` of commit `15a86d5` (commit `462d741` after it changes only a comment and the form of one line) |
| Script | `scripts/wire_budget.tcl` of commit `0116173` |
| Chain specification | `blocks/router/constraints/chains.tcl` with one `clone_gates` line |
| Seed | 1, with seeds 2 and 3 rerun for the full tool |

The rows are in `runs/router/escan/wire_budget_clone_300_32.tsv`,
`wire_budget_clone_150_16.tsv` and `wire_budget_clone_60_8.tsv`.

### Settings

The settings follow from the group boxes, the chain target of 520 cells and
area. A FIFO entry holds 129 or 131 flops in a box of about 1,100 x 400 um,
and a bit column of a FIFO holds its 16 entries in 16 rows 3.78 um apart,
about 60 um in all. Bar 4 allows 2% of the start's 790,839 um2 of cells,
about 15,800 um2, which must also hold the lockup latches and the later hold
cells. A clone is 30.84 um2.

| Setting | Reason |
|---|---|
| `clone_gates 300 32` | Quarters each entry (boxes of about 275 x 400 um, 32 or 33 flops). The 16 entries' quarters of one area hold about one chain, for the least area that removes the crossing of the whole datapath |
| `clone_gates 150 16` | Eighths of 16 or 17 flops. The 16 entries' regions of one area hold 256 flops, so two areas fill a chain of 520, at under 1% of the cell area |
| `clone_gates 60 8` | SPAN is one bit column's height, so only MIN_FLOPS stops the cut. Sixteenths of 8 or 9 flops take about the whole area of bar 4 and show what that area can buy at most |

### Results

Every figure is in um, except where a column says otherwise. The stock
order costs 287,963 um, and bar 1 needs 259,167 um or less. The tool without
gating groups (the floor of this budget) costs 176,355 um on every setting.

| Setting | Clones | Clone area (um2) | Gating groups | Link cost | Against stock | Manhattan | Wire inside gating groups | Cost of the gating groups | Seeds 1 to 3 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| None (earlier record) | 0 | 0 | 38 | 361,531 | +26% | 414,500 | 267,763 | 185,176 | 361,531 to 362,398 |
| `clone_gates 300 32` | 99 | 3,054 | 137 | 365,643 | +27% | 417,799 | 266,069 | 189,288 | 365,393 to 365,643 |
| `clone_gates 150 16` | 235 | 7,249 | 273 | 356,633 | +24% | 407,843 | 258,008 | 180,278 | 356,633 to 357,178 |
| `clone_gates 60 8` | 507 | 15,638 | 545 | 357,718 | +24% | 408,957 | 250,104 | 181,364 | 357,166 to 357,718 |

Cloning moves the tool by no more than about 5,000 um, about five times the
spread between seeds, and more clones do not help. The cost stays inside the
regions. The flops of one entry
are far apart, because the other 15 entries sit between them. On inject
entry 0 the nearest flop of the same entry lies 35 um away (median), and the
nearest flop of any inject entry 7.8 um away. A region that is taken
contiguously costs at least the spanning tree of its flops, and these trees
add up to 210,828, 214,262 and 212,825 um for the three settings, about as
much as the 204,398 um of the whole groups. A cut removes a group's long
links, but each region's tree can no longer step through the flops of the
other regions, so the sum barely changes. To come near the floor, a region must
hold one or two flops, which needs thousands of clones and far more area
than bar 4 allows. Gate cloning by region therefore does not reach bar 1 on
this placement within the area budget.

`blocks/router/constraints/chains_clone.tcl` keeps `clone_gates 150 16`,
the best of the three, for the routed run.

### Full-size stitch

`bin/escan stitch` ran on the copy of the start with `chains_clone.tcl`, then
`bin/escan check` on the stitched database, the shift testbench
(`scripts/shift_bench.py`) on a netlist written from it by `write_verilog`,
and `escan replay` of the change list on the start.

| Figure | Value |
|---|---|
| Run time | 29.3 s in the tool, 30.9 s with the wrapper (read 3.1 s, order 8.9 s, apply 5.2 s) |
| Chain lengths | 519 to 520 (target 520, limit 530) |
| Gating groups, units | 273 groups, 4,118 units, no split |
| Gate clones | 235 of 37 gates (every FIFO entry, the flit register and the four lanes in 2 to 8 regions) |
| Lockup latches, crossings | 1, 5 |
| Links between different gates | 309 |
| Link cost, pin-to-pin Manhattan | 356,652.5 um (the budget's 356,632.5 um plus 20 um for the latch), 407,843.3 um |
| Edits | 25,984 |
| `escan check` | CHECK PASS, 8,308 cells, 1 latch, 8,292 links checked |
| Shift testbench | SHIFT PASS, every chain 519 or 520 shift cycles as in the SCANDEF, twelve patterns with the 21 functional inputs driven at random, 0 of 8,308 cells wrong (about 4 minutes with the Verilator build) |
| Replay on the start | the same instances, placement, connections, nets and ports |

```
shift_tb: chain3 (scan_in[3] -> scan_out[3]): 520 shift cycles, 520 scan cells in the SCANDEF
shift_tb: pattern 11 after functional activity with the test clock stopped: 0 of 8308 scan cells wrong
SHIFT PASS
```

### Not checked

These figures are estimates on the placement before resizing and the clock
tree, like the rest of this budget. Nothing was routed, so bar 1 on routed
wire, the clone area in the final cell area and the detailed placement of
the clones (placed at their regions' centroids, off the rows) are not
checked. The clock tree over 273 gates instead of 38, its skew and power,
and the shift hold of the new gated branches were not built or timed. The
clones add seven loads to each FIFO entry's enable net and 235 to the
test-enable net, which drove the 38 gates alone (`net10374`). That load is left to the flow's `repair_design`, which was
not run. Sign-off's equivalence check was not run on a netlist with cloned
gates.

### Routed later

The same pass was later routed to the end (Router baseline, section
Thirteenth runs, `make router-escan-clone`): 338,338 um of routed scan wire
against the stock chains' 267,788 um (+26.3%), 955,532 um2 of cell area,
equivalence passing on the routed netlist, and no shift-mode hold endpoint
below zero at either corner, with 969 detailed-routing violations left.

## New start

The router's start was rebuilt on a new floorplan (Router rebuild for a
fixed baseline), so the budget was run again on it with
`openroad -no_init -no_splash -exit scripts/wire_budget.tcl` (the target
`make router-wire-budget` runs the same command), with the tool of commit
`d176e31`. Start: DEF hash `7eabb1a1...e3b4e3a7`, database SHA-256
`97c6537d...c6b428a782`. Stock chains: the baseline's stitched
`3_3_place_gp.odb`, SHA-256 `39f5aadd...48bd3`.

| Row | Link cost (um) | Pin-to-pin (um) | Against the stock |
|---|---:|---:|---:|
| stock stitcher's order | 272,239 | 309,828 | |
| tool, every constraint | 332,805 | 378,892 | +22.2% |
| tool, seeds 2 and 3 | 331,873 and 332,296 | | +21.9% and +22.1% |
| tool's partition, groups not kept contiguous | 228,801 | 273,239 | -16.0% |
| no gating groups | 167,483 | 211,296 | -38.5% |

The gating groups cost 165,322 um in the link cost, of which 104,005 um
is their contiguity. The 38 groups' spanning trees add up to 188,198 um
(`groups.txt`), and the tool spends 240,621 um on links inside groups. An
order of contiguous groups as short as their spanning trees would leave
the tool near 332,805 - 240,621 + 188,198 = 280,382 um, 3.0% above the
stock, where bar 1 needs 0.9 x 272,239 = 245,015 um or less in this
measure. The picture is the same as on every earlier start.
