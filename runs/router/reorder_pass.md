# Router: the reorder pass at full size

`escan reorder` ran inside the flow's post-tree step of `make
router-escan-reorder` (sources of commit `741c026`), on the router's frozen
start with DEF hash `6acbd627...2a5437de`, stitched by `escan stitch` with
`blocks/router/constraints/chains.tcl` and taken through resizing and the
clock tree. The run was stopped in global routing to free the machine for
the baseline and the tool's stitch-only run, so there is no routed result of
this variant. The figures below are from `reorder.rpt` and the run's
`4_1_cts.log`, before the flow's own timing repair.

The variant ran again beside the eighth baseline (commit `990e339`, whose
changes lie after the tree): `reorder.json` gives the same totals (8,308
cells on 16 chains of 519 to 520, 78 hold cells, 318,797 um of cost,
411,259 um Manhattan) in 220.7 s on a machine shared with five detailed
routes. That run reached detailed routing and had not finished it when
this record was last changed (`runs/router/baseline.rst`, eighth baseline).

## Figures

| Figure | Value |
|---|---|
| Chains read back and checked against the stitch SCANDEF | 16, 519 to 520 cells, 4 latches |
| Blocks moved (passes 0 to 6) | 500, 134, 62, 31, 16, 2, 0 |
| Links changed, edits | 1,354, 2,708 |
| Scan wire estimate (tap trees), before and after | 323,749 um, 318,797 um (-1.5%) |
| Pin-to-pin Manhattan, before and after | 413,074 um, 411,259 um |
| Hold cells added (two rounds), largest legalisation move | 78, 84.1 um |
| Chain lengths after | 519 to 520, unchanged |
| Run time | 198.8 s (read 6.7, optimise 68.6, timing 30.6, hold 91.6) |

Shift-mode hold endpoints below zero, by class, from the tool's own timing
(placement parasitics, propagated clocks, 5% derates):

| Class | Slow, before | Slow, after | Fast, before | Fast, after |
|---|---:|---:|---:|---:|
| `scan_link` | 12 | 0 | 13 | 0 |
| `port` | 0 | 0 | 0 | 0 |
| `functional_input` | 0 | 0 | 0 | 0 |
| `other` | 633 | 636 | 609 | 610 |

```
[escan] reorder: scan wire estimate 323749.2 um before and 318797.4 um after, pin-to-pin 413073.6 um before and 411258.6 um after
[escan] reorder: 1354 links changed, 2708 edits
[escan] reorder: 78 hold cells in all
[escan] reorder: shift hold endpoints below zero after: slow scan_link 0, slow port 0, slow functional_input 0, slow other 636, fast scan_link 0, fast port 0, fast functional_input 0, fast other 610
```

The `other` endpoints are not scan endpoints and reorder does not repair
them. The worst listed at the fast corner are SRAM data inputs
(`u_sram/A_DIN`), down to -0.02 ns, which the shift constraints leave timed.
The flow's hold repair follows reorder in the same step.

## Not checked

No routed database, so no routed scan wirelength, sign-off timing or shift
testbench of the reordered chains at full size. The reduced router in CI
runs the same pass end to end (`make router-reduced`, then
`tests/flow/reduced_checks.sh` on the reorder SCANDEF).
