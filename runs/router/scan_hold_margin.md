# Router: scan hold change from the post-tree estimate to sign-off

The reorder fixes shift hold against its own estimate, with a hold margin
that the electrum-scan architecture (section Budgets) sets at 0.05 ns at
first and then at least at the worst measured change in scan hold slack from the post-tree
estimate to the extracted block. This record measures that change on the
full-size router. The functional constraints now hold `scan_en` at 0 and
exclude every `SCD` pin, so the flow's hold repair no longer pads scan links
and the reorder's margin alone must carry shift hold to sign-off.

The data are the thirteenth runs' stitch-and-reorder variant (`make
router-escan-reorder`, files of commit `24fc1c1`), kept with its reports,
logs and sign-off. Its `4_cts.odb` (SHA-256 `ebd03314...`) is the database
right after the post-tree hook, which ran `escan reorder` and then the
flow's repair. Its `6_final.odb` (`cb8b5af1...`) was extracted by sign-off
(`fast_1p32V_m40C.spef` `50a72e8a...`, `slow_1p08V_125C.spef`
`85679898...`). In that run the functional constraints still left `scan_en`
free, so the flow's hold repair padded 92 scan links with 98 hold buffers
(14 buffers on 13 links after the tree, 84 on 79 links after global
routing).

## Method

`scripts/scan_hold_change.tcl` times the shift mode (`router_shift.sdc`,
whose derates are 0.95 and 1.05) at one corner per OpenROAD process with
propagated clocks, and lists every scan endpoint with its worst hold slack:
the 8,308 `SCD` pins, the 4 lockup latch `D` pins and the 16 `scan_out`
ports. It also lists the cells on each link, traced back from the endpoint
through buffers and inverters, and how many clock stages separate the
launch and capture registers from the point where their clock paths meet.
Four views were timed at both corners.

| View | Database | Parasitics |
|---|---|---|
| Estimate | `4_cts.odb` | `estimate_parasitics -placement` after the platform's `setRC.tcl` |
| Extracted | `6_final.odb` | sign-off's SPEF, read before and after the constraints as sign-off does |
| Extracted without flow padding | `6_final.odb` | the same, with the 98 flow hold buffers on scan links given zero cell delay (`set_assigned_delay`) |
| Estimate with ideal port budgets | `4_cts.odb` | as the estimate, with `::clock_tree_built` unset, which is how the reorder's own timing reads the port budgets |

The extracted view equals sign-off's own per-endpoint hold slacks
(`timing/shift/CORNER/sta.tsv`) to 0.00005 ns at both corners, for all
8,328 endpoints. The view without flow padding stands for the current
flow, in which nothing pads a scan link after the reorder. It keeps the
buffers' pins and wires, so it slightly overstates the delay that the link
would have. `scripts/scan_hold_compare.tcl` matches the endpoints by name,
groups the links by the flow's hold buffers and by clock relation, and
prints the distribution of the change (second view less the first),
the worst endpoints, and a prediction for each margin. With `-reorder` it
takes the reorder's last timing (`escan_reorder/timing/result.tcl`, after
its hold cells and legalisation, before the flow's repair) as the base.

## Result

From the estimate on `4_cts.odb` to the extracted block, in ns (the full
listings, with the worst 20 endpoints of each corner and their cells, are
in `runs/router/thirteenth/scan_hold_change_extracted.txt`):

| Links | Count | Fast: worst, 1%, 5%, median | Slow: worst, 1%, 5%, median |
|---|---:|---|---|
| Every scan endpoint | 8,328 | -0.428, -0.070, -0.016, -0.000 | -0.816, -0.107, -0.017, +0.012 |
| Flop and latch links, no flow hold buffer | 8,207 | -0.336, -0.058, -0.015, -0.000 | -0.816, -0.101, -0.016, +0.011 |
| Port links, no flow hold buffer | 29 | -0.428, -0.428, -0.292, -0.119 | -0.555, -0.555, -0.495, -0.012 |
| Flow hold buffers in both views | 13 | -0.205, -0.205, -0.205, -0.018 | -0.302, -0.302, -0.302, +0.025 |
| Flow hold buffers added after the estimate, less their data path's change | 79 | -0.277, -0.277, -0.206, -0.137 | -0.563, -0.563, -0.380, -0.235 |

From the reorder's own estimate to the extracted block without flow padding
(`scan_hold_change_reorder.txt`), which is the change that the margin has
to cover in the current flow:

| Links | Count | Fast: worst, 1%, 5%, median | Slow: worst, 1%, 5%, median |
|---|---:|---|---|
| Flop and latch links, no flow hold buffer | 8,207 | -0.327, -0.081, -0.033, -0.001 | -0.797, -0.181, -0.072, +0.011 |
| Links the flow padded after the estimate | 79 | -0.332, -0.332, -0.231, -0.139 | -0.615, -0.615, -0.489, -0.254 |
| Clock paths on one leaf net | 3,923 | -0.189, -0.058, -0.025, -0.001 | -0.593, -0.142, -0.061, +0.010 |
| Clock paths 1 to 2 stages apart | 2,643 | -0.229, -0.107, -0.039, -0.001 | -0.435, -0.223, -0.087, +0.010 |
| Clock paths 3 to 5 stages apart | 1,337 | -0.327, -0.162, -0.073, -0.002 | -0.797, -0.312, -0.144, +0.012 |
| Clock paths 6 stages or more apart | 389 | -0.332, -0.222, -0.100, -0.000 | -0.615, -0.450, -0.231, +0.008 |

Without the flow's padding, 21 scan links would miss hold at the fast
corner at sign-off (worst -0.069 ns, `u_ni.u_inject_fifo.g_entry[1].word_q[14]`
from `word_q[15]`), where the run as built passed with +0.043 ns. The slow
corner never binds, because every link there has at least 0.297 ns in the
reorder's estimate and keeps +0.059 ns at sign-off.

The margin table takes each link below the margin at either corner as
raised exactly to it, and each link as keeping its measured change. The
reorder takes the smallest delay cell that reaches the margin, so its links
end above it and the misses are an upper bound.

| Margin (ns) | Links below it in the reorder's estimate | Predicted misses, fast | Predicted misses, slow |
|---:|---:|---:|---:|
| 0.05 | 0 | 21 | 0 |
| 0.10 | 30 | 19 | 0 |
| 0.15 | 277 | 11 | 0 |
| 0.16 | 462 | 10 | 0 |
| 0.17 | 882 | 4 | 0 |
| 0.18 | 2,017 | 3 | 0 |
| 0.20 | 6,198 | 3 | 0 |
| 0.25 | 7,760 | 1 | 0 |
| 0.30 | 8,039 | 0 | 0 |

In the reorder's estimate at the fast corner, 90% of the flop and latch
links have 0.16 to 0.27 ns of hold slack (median 0.19 ns), so the number of
links to pad rises steeply above 0.16 ns. The architecture's rule gives at
least 0.33 ns (the worst change on flop and latch links at the fast
corner), at which nearly every link needs a delay cell (about 8,100 cells of 14.5 um2, some
12% of the cell area against the 2% budget).

## Causes

The change grows with the part of the clock tree that launch and capture
do not share. On one leaf net the 1% point is -0.058 ns, and with six or
more stages apart it is -0.222 ns. The capture clock's arrival changed by
-0.05 to +0.28 ns from register to register (median +0.08 ns) at the fast
corner. Every one of the 21 predicted misses has a capture clock that
arrives 0.09 to 0.20 ns later, relative to its launch, than estimated.
In the worst, the leaf net `clknet_5_1_0_u_ni.u_inject_fifo.g_entry[1].entry_clk`
has 0.104 pF of wire in the estimate and 0.299 pF extracted, with the same
pins and a half-perimeter of 573 um in both databases, and the slew at the
flop's clock pin goes from 0.10 to 0.36 ns. In the SPEF 62% of that net's
capacitance is coupling, which the placement estimate does not model.
Across the 2,998 clock-tree nets the extracted wire capacitance is 1.02
times the estimate at the median, but 78 nets have more than twice the
estimate and at least 50 fF more, 47 of them in the interface FIFOs' gated
subtrees and 29 in the router clock's register tree.

The rest of the tail comes from three smaller effects. Long port nets were
faster extracted than estimated, by up to 0.27 ns at the fast corner, but
every port link without flow hold buffers keeps at least 0.34 ns at
sign-off. One link (`g_input[3].u_port.front_data[76]`) lost two of its
four fanout buffers to the repair after global routing and moved by -0.34
and -0.82 ns, and keeps 0.68 and 2.03 ns. Between the reorder's estimate and `4_cts.odb`
the flow's repair and legalisation already moved flop and latch links by
up to -0.10 ns (fast) and -0.30 ns (slow), with a 1% point of -0.064 and
-0.192 ns. That part stays in the current flow.

The reorder's timing reads the port budgets against the ideal clock edge,
because its child process does not set `::clock_tree_built`, while
sign-off measures them from the mean clock arrival
(`scan_hold_change_ideal_ports.txt`). Scan-in links therefore look 1.50 ns
(fast) and 3.33 ns (slow) worse to the reorder than to sign-off, and
scan-out links as much better. In this run 69 of the reorder's 78 hold
cells sit on 11 scan-in links that sign-off passes by 1.19 to 1.71 ns. No
scan-out link came close to zero (worst +0.163 ns at sign-off without
flow padding, `scan_out[1]`), but the reorder could not have seen one that
did.

## Margin by clock stages

The reorder can take a margin that grows with the clock stages of each link
(`-hold_margin` plus `-hold_margin_stage` for each stage, as the
specification's section Hold margin by clock stages counts them, which is
the larger side's count in `clock_apart`). The figures below come from the
thirteenth runs' floorplan and tree, and must be measured again on the new
start before the flow's values are fixed.

The 1% points of the change by clock paths, at the fast corner, against the
mean stage count of each group:

| Clock paths | Links | Mean stages | 1% point (ns) |
|---|---:|---:|---:|
| One leaf net | 3,923 | 0 | -0.058 |
| 1 to 2 stages apart | 2,643 | 1.34 | -0.107 |
| 3 to 5 stages apart | 1,337 | 3.65 | -0.162 |
| 6 stages or more apart | 389 | 8.31 | -0.222 |

The 1% point grows by less with each further stage, so a straight line that
covers all four points runs through the middle two. Its slope is
(0.162 - 0.107) / (3.65 - 1.34) = 0.024 ns a stage and its base
0.107 - 0.024 x 1.34 = 0.075 ns. It then gives 0.275 ns at 8.31 stages,
above the far group's 0.222, and 0.075 ns on a leaf net, above 0.058.
Rounded up, that is 0.08 ns plus 0.025 ns a stage.

The budget is 2% of the start's 790,839 um2 of cells, about 15,800 um2 for
the lockup latches, clones and hold cells together. At 14.5 um2 for the
smallest delay cell that is at most 1,090 padded links, fewer if a link
needs more than one cell. `scan_hold_compare.tcl -stages` predicts each
pair as it predicts a single margin, with port links and the 4 links from
lockup latches at 0 stages (the full grid is in
`runs/router/thirteenth/scan_hold_margin_stages.txt`):

| Base (ns) | Per stage (ns) | Links below their margin | Predicted misses, fast | Predicted misses, slow |
|---:|---:|---:|---:|---:|
| 0.15 | 0 | 277 | 11 | 0 |
| 0.08 | 0.025 | 793 | 12 | 0 |
| 0.08 | 0.030 | 1,050 | 8 | 0 |
| 0.13 | 0.010 | 674 | 9 | 0 |
| 0.15 | 0.005 | 700 | 8 | 0 |
| 0.15 | 0.010 | 1,249 | 5 | 0 |
| 0.16 | 0.005 | 1,092 | 5 | 0 |

The pair from the 1% points pads 793 links and still leaves 12 predicted
misses, one more than a single 0.15 ns margin with 277 links. Its base is
too low for the few leaf-near links with the largest change. The flow
should therefore pass a base of 0.15 ns and 0.005 ns a stage: 700 links,
at least 10,200 um2 (1.3% of the cell area), and 8 predicted misses
instead of 11. A per-stage figure of 0.01 ns or a base of 0.16 ns halves
the misses again but fills or overruns the budget.

No pair within the budget predicts zero misses. The 8 that stay are links
1 to 4 stages apart whose change is -0.17 to -0.26 ns, beyond the 1% point
of their group: four in `g_input[0].u_port` (`front_data[250]`,
`front_data[112]`, `in_data_q[120]`, `in_data_q[116]`) and four in the
inject FIFO's gated entries (`g_entry[1].word_q[14]`,
`g_entry[5].word_q[10]`, `g_entry[7].word_q[14]`, `g_entry[2].word_q[9]`).
They sit where the clock nets gain the most coupling (section Causes), so a
margin by stages cannot reach them at this cost.

## Commands

Each view is one OpenROAD process for one corner. The SRAM views were
restated with `flow/sram_liberty.sh`, and the flow hold buffers are those
named `hold<N>` on scan links in the extracted listing.

```sh
run=/var/cache/electrum-scan/thirteenth
data=/tmp/hold_margin
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=RM_IHPSG13_1P_64x64_c2_bm_bist
for view in fast_1p32V_m55C slow_1p08V_125C; do
  bash flow/sram_liberty.sh $lib/${sram}_$view.lib $data/lib/${sram}_$view.lib
done
export SCAN_HOLD_SDC=$PWD/blocks/router/constraints/router_shift.sdc
timing() {  # view corner SRAM-view database [more settings]
  local name=$1 corner=$2 view=$3 db=$4; shift 4
  env SCAN_HOLD_DB=$db SCAN_HOLD_OUT=$data/${name}_$corner.tsv \
    SCAN_HOLD_LIBERTY="$lib/sg13g2_stdcell_$corner.lib $data/lib/${sram}_$view.lib" "$@" \
    openroad -no_init -no_splash -exit scripts/scan_hold_change.tcl
}
cts=$run/results_escan_reorder/4_cts.odb
final=$run/results_escan_reorder/6_final.odb
spef=$run/signoff_escan_reorder/parasitics
for pair in "fast_1p32V_m40C fast_1p32V_m55C" "slow_1p08V_125C slow_1p08V_125C"; do
  set -- $pair
  timing estimate $1 $2 $cts
  timing ideal_ports $1 $2 $cts SCAN_HOLD_TREE_BUILT=0
  timing extracted $1 $2 $final SCAN_HOLD_SPEF=$spef/$1.spef
done
tail -n +2 $data/extracted_fast_1p32V_m40C.tsv | cut -f10 | tr ',' '\n' | grep -o '^hold[0-9]*:' | tr -d : \
  | sort -u > $data/flow_hold_cells.txt
for pair in "fast_1p32V_m40C fast_1p32V_m55C" "slow_1p08V_125C slow_1p08V_125C"; do
  set -- $pair
  timing unpadded $1 $2 $final SCAN_HOLD_SPEF=$spef/$1.spef SCAN_HOLD_ZERO=$data/flow_hold_cells.txt
done

# Extracted view against sign-off's own endpoint slacks
for corner in fast_1p32V_m40C slow_1p08V_125C; do
  awk -F'\t' 'NR == FNR { if ($1 == "slack" && $2 == "min") signoff[$6] = $5; next }
    FNR > 1 { d = $3 - signoff[$1]; if (d < 0) d = -d; if (d > worst) worst = d; if (!($1 in signoff)) missing++ }
    END { print worst, missing + 0 }' $run/signoff_escan_reorder/timing/shift/$corner/sta.tsv $data/extracted_$corner.tsv
done

# Distributions
cd $data
compare=$OLDPWD/scripts/scan_hold_compare.tcl
tclsh $compare -corner fast estimate_fast_1p32V_m40C.tsv extracted_fast_1p32V_m40C.tsv \
  -corner slow estimate_slow_1p08V_125C.tsv extracted_slow_1p08V_125C.tsv
tclsh $compare -corner fast estimate_fast_1p32V_m40C.tsv unpadded_fast_1p32V_m40C.tsv \
  -corner slow estimate_slow_1p08V_125C.tsv unpadded_slow_1p08V_125C.tsv \
  -reorder $run/reports_escan_reorder/escan_reorder/timing/result.tcl \
  -margins "0.05 0.10 0.12 0.14 0.15 0.16 0.17 0.18 0.20 0.25 0.30 0.35"
tclsh $compare -corner fast estimate_fast_1p32V_m40C.tsv ideal_ports_fast_1p32V_m40C.tsv \
  -corner slow estimate_slow_1p08V_125C.tsv ideal_ports_slow_1p08V_125C.tsv -worst 3 -margins 0.05

# Margins by clock stages
tclsh $compare -corner fast estimate_fast_1p32V_m40C.tsv unpadded_fast_1p32V_m40C.tsv \
  -corner slow estimate_slow_1p08V_125C.tsv unpadded_slow_1p08V_125C.tsv \
  -reorder $run/reports_escan_reorder/escan_reorder/timing/result.tcl -worst 0 \
  -margins "0.05 0.06 0.07 0.075 0.08 0.10 0.12 0.13 0.14 0.15 0.16" \
  -stages "0 0.005 0.01 0.015 0.02 0.024 0.025 0.03 0.04 0.05"
```

The four outputs are `runs/router/thirteenth/scan_hold_change_extracted.txt`,
`scan_hold_change_reorder.txt`, `scan_hold_change_ideal_ports.txt` and
`scan_hold_margin_stages.txt`.

The eight timing runs took 52 s side by side. The clock-net capacitance
figures came from `report_net` on every clock buffer's output net in the
estimate and the extracted fast view, and the coupling share from that
net's `*D_NET` section of the SPEF. Both were one-off queries and are not
kept as scripts.

## Not checked

- The current flow, with `SCD` pins excluded from functional repair, has
  not been routed with the tool's pass, so these figures come from the
  thirteenth runs' floorplan, tree and congestion. The links that miss and
  the size of the clock-net coupling will differ on the new start.
- The typical corner was not timed, and `5_1_grt.odb` was not timed on its
  own, so the change is not split between repair after global routing and
  routing with extraction.
- The view without flow padding keeps the hold buffers' pins and wires.
  For the 79 links padded after the estimate it agrees with the change
  less the data path's change to within 0.055 ns (worst link) at the fast
  corner.
- The SPEF leaves 467 drivers unannotated, as in sign-off's own run, which
  accepts them. They were not examined.
- Flow hold buffers are told apart by their `hold<N>` names and lockup
  latches by their `escan_lockup` names. The clock relation counts net
  stages through buffers, inverters and clock gates, not their delay, and
  leaves out the 4 links from lockup latches, whose clock paths meet only
  at the clock muxes.
- The prediction by stages counts the 4 links out of lockup latches, whose
  clock paths meet only above the clock muxes, as 0 stages. The
  specification counts such a link between trees as each side's stages to
  its root plus one, so the reorder will give them a larger margin. They
  keep about 10 ns of hold slack in the estimate, half a shift period, and
  do not change the counts above.
- The prediction raises each link exactly to its margin, so it does not
  show how many links need a second delay cell or how far the reorder's
  own cost moves the order once the margin differs by link.
