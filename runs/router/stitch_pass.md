# Router: the stitch pass at full size

`escan stitch` ran inside the flow's stitch step (`make router-escan`,
`flow/escan_stitch.tcl`) on the frozen router start that `make router-start`
rebuilt at 11:28 on 21 December, after the SRAM supply crossing of commit
`ed71acb`. Its `3_3_place_gp.def` has the SHA-256
`3be1f4ec7a760e7cb4a0d23df60a4b95696bf136a7f90c870e70fa5b8efc2abf` and its
stamp digest is `ba993019...5ddf229ed`. The tool is that of commit `c3d3916`
(no tool file changed after it), with `blocks/router/constraints/chains.tcl`:
16 chains of at most 530 flops, contiguous gating groups.

The chains were then checked on a copy of the stitched database in fresh
processes: `bin/escan check` against the SCANDEF, and the shift testbench of
`scripts/shift_bench.py` on a netlist written from it by `write_verilog`.
These runs stop before resizing, so they say nothing of routed wire, hold or
functional timing (see the known issues in the README).

## Figures

From `stitch.rpt` of the run:

| Figure | Value |
|---|---|
| Scan cells on chains | 8,308 of 8,308 |
| Chain lengths | 519 to 520 (target 520, limit 530) |
| Gating groups, units | 38 groups, 3,883 units, no split |
| Lockup latches, crossings | 4, 7 |
| Links between different gates | 44 |
| Link cost, pin-to-pin Manhattan | 358,058.2 um, 411,181.9 um |
| Edits | 16,676 |
| Run time, whole stitch | 29.0 s (read 3.3 s, order 9.3 s) |

```
chain      scan_in          scan_out         length units sections latches  hold gate_changes    cost_um    manh_um  over_limit
chain0     scan_in[0]       scan_out[0]         519   519        2       0     0            0     9095.2    13180.8  -
chain5     scan_in[5]       scan_out[5]         520     8        1       0     0            4    31384.0    32115.5  -
chain15    scan_in[15]      scan_out[15]        519     8        1       0     0            7    35181.7    37101.1  -
```

The chains of 8 units are eight interface FIFO entries each, and they carry
the most wire. The wire budget of this block explains why (contiguous gating
groups).

## Checks

`bin/escan check` (5.6 s):

```
chained cells 8308, lengths 519 to 520, target 520, limit 530
lockup latches 4, links checked 8292
CHECK PASS
```

The shift testbench (Verilator build and run about 7 minutes, 31.7 s of
simulation) shifted twelve patterns through every chain, with the 21
functional inputs driven at random between loading and unloading:

```
shift_tb: chain3 (scan_in[3] -> scan_out[3]): 520 shift cycles, 520 scan cells in the SCANDEF
shift_tb: pattern 11 after functional activity with the test clock stopped: 0 of 8308 scan cells wrong
SHIFT PASS
```

## Not run

The routed comparison with the baseline (bar 1 on routed wire), shift-mode
hold after extraction (bar 2), the shift test of the routed netlist, and
functional timing, DRC and area against the baseline (bar 4) wait for the
routed baseline and the routed tool run.
