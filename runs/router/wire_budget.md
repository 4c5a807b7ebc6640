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
