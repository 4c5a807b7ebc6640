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
| Frozen start | `build/router/results/ihp-sg13g2/router/base/3_3_place_gp.odb` from sources of commit `c51f0be`, DEF hash `595b08d0...62b123a` as in the frozen start record, database SHA-256 `88a2a1c2c74ffb1b09e28e00b3a022dfed0bc938276b24efa5687608bf5ce5d2` |
| Stock chains | `build/router/results/ihp-sg13g2/router/stock/3_3_place_gp.odb` of `make router-baseline` on that start, SHA-256 `1530b7fb72e72234ccd72de215b7ad19452f2f063b8299d1166391b361322620` |
| Chain specification | `blocks/router/constraints/chains.tcl`, 16 chains of at most 530 flops |
| Script | commit `0116173` |
| Tool before tuning | `tool/` of commit `41fc1d4`, the last tool change before the clustering was measured on the router start |
| Tool of the first full-size run | `tool/` of commit `c3d3916`, which the escan variant stitched with |
| Seed | 1, with seeds 2 and 3 rerun for the full tool |

The rows are in `runs/router/escan/wire_budget_41fc1d4.tsv` and
`runs/router/escan/wire_budget_c3d3916.tsv`, copied from the runs in
`build/eval/wb3_41fc1d4/` and `build/eval/wb3_c3d3916/`.

## Results

The start holds 8,308 scan cells. Of these, 4,432 sit in 38 gating groups:
16 entries of the injection FIFO (131 flops each), 16 entries of the
ejection FIFO (129), the depacketiser's flit register (128), four word lanes
(32) and the header (16). Every figure below is in um.

| Run | Link cost, 41fc1d4 | Link cost, c3d3916 | Manhattan, c3d3916 | Latches needed, c3d3916 | Wire inside gating groups, c3d3916 |
|---|---:|---:|---:|---:|---:|
| Stock stitcher's order | 298,409 | 298,409 | 337,428 | 8 | 26,875 |
| Tool, every constraint | 366,527 | 360,712 | 414,586 | 4 | 264,136 |
| Tool, no latch penalty | 366,527 | 360,712 | 414,586 | 4 | 264,136 |
| Tool, every flop taken as rising | 369,385 | 362,481 | 414,090 | 15 | 264,635 |
| Tool, a single clock key | 363,140 | 363,140 | 417,247 | 108 | 262,532 |
| Tool, no gating groups | 180,130 | 176,764 | 228,741 | 1 | 5,046 |
| Tool, no fixed segments | 364,552 | 359,721 | 413,889 | 4 | 264,128 |
| Tool, no groups, segments or keys | 159,947 | 159,947 | 219,467 | 641 | 1,737 |
| Stock partition and ports, tool's ordering | 241,966 | 241,966 | 293,137 | 7 | 25,208 |
| Stock partition, tool's ports and ordering | 241,937 | 241,937 | 293,111 | 7 | 25,208 |
| Tool's partition, groups kept on their chain but not contiguous | 244,194 | 239,211 | 291,855 | 4 | 39,479 |
| Tool, every constraint, seed 2 | 366,874 | 360,703 | 414,592 | 4 | 264,136 |
| Tool, every constraint, seed 3 | 365,498 | 360,098 | 414,305 | 4 | 264,136 |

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
| Gain of the ordering | 56,442 | 56,442 | 44,291 |
| Gain of the port assignment | 30 | 30 | 26 |
| Gain of the partition | 81,990 | 81,990 | 73,644 |
| Cost of the gating groups | 186,397 | 183,948 | 185,845 |
| of which their contiguity | 122,333 | 121,500 | 122,731 |
| Cost of the fixed segment | 1,975 | 991 | 697 |
| Cost of the clock keys | 3,387 | -2,429 | -2,661 |
| of which the edge order | -2,858 | -1,769 | 496 |
| of which the latch penalty | 0 | 0 | 0 |
| Interaction of the costs | 14,822 | 18,256 | |
| Stock less tool | -68,118 | -62,303 | -77,158 |

The tool's optimiser moves up to about 1,400 um between seeds (365,498 to
366,874 um before tuning, 360,098 to 360,712 um at `c3d3916`), so the edge
order, the latch penalty and the segment are within its noise. The gating
groups are not.

## Cause

Without gating groups the tool would be 41% below the stock in link cost
(176,764 against 298,409 um). With them it is 21% above (23% before
tuning), and every other constraint together costs less than 6,000 um. The
cost lies in the 32 crossing FIFO entries. Each entry's flops run along the
datapath, one per bit, and the 16 entries of a FIFO are interleaved in the
same rows. These lines are from `runs/router/escan/wire_budget_groups.txt`,
which gives each group's bounding box and the Manhattan spanning tree of its
scan-data pins:

```
group                                              flops    width   height      tree per_link
u_ni.u_inject_fifo.g_entry\[0\].u_entry_cg           131   1106.4    402.8    6268.7     48.2
u_ni.u_eject_fifo.g_entry\[0\].u_entry_cg            129    846.3    369.4    6085.9     47.5
u_ni.u_flit_cg                                       128    661.7    272.1    3929.2     30.9
u_ni.g_lane\[0\].u_lane_cg                            32   1204.5    323.9    2701.3     87.1
total                                                                       205397.0
```

The stock step walks across the entries bit by bit and spends 26,875 um on
links inside a group. An order that keeps each entry contiguous must cross
the whole datapath once for every entry, and the tool spends 264,136 um
there. The spanning trees of the 38 groups add up to 205,397 um. Even a group
order as short as its own spanning tree would leave the tool near
360,712 - 264,136 + 205,397 = 301,973 um, 1% above the stock, so an ordering
of contiguous groups is not expected to reach bar 1 on this placement. Bar 1
needs 0.9 x 298,409 = 268,568 um or less in this measure.

Keeping each group on one chain, but free to interleave with the other
groups of that chain, costs far less. The tool's own partition ordered that
way gives 239,211 um, 20% below the stock. The design review's section on an
interleaved gating order keeps contiguous groups for every judged run,
because interleaved neighbours no longer share a clock branch, so this
figure is given for information only.

## Earlier starts

The same budget on the two starts that this one replaced gave the same
picture. On the start with DEF hash `44e9c673...3828fd158` (sources of commit
`0c6fb4b`) the stock priced at 293,798 um and the tool of commit `3d5fb09`
at 368,117 um, 25% above, with 195,951 um of gating-group cost. The flow's
own stitch on that start reported 368,196.5 um of cost with 4 latches, which
is the same chains with 80 um of latch penalty.

## Not checked

The link cost is an estimate on the placement before resizing and the clock
tree, and bar 1 is judged on the routed block (see the record of the tool's
full-size run). The stock partition rows use the tool's ordering without its
exchange of units between chains, so that the partition stays as the stock
built it. The spanning-tree figure above is a Manhattan estimate between
scan-data pins, not a proven lower bound on the link cost.
