# Router: delay cells on the scan-in links

On the tool's whole pass of the thirteenth runs (`make router-escan-reorder`),
`escan reorder` added 78 hold cells, and 69 of them stand on scan-in links.
Every chain whose first flop is a rising-edge flop got 4 to 9 delay cells
behind its port buffer, and the five chains that begin with a falling-edge
flop (`link_in_credit`, `u_ni.rx_data`) got none. Chain 8 took six
`sg13g2_dlygate4sd3_1` and two `sg13g2_dlygate4sd1_1` before
`u_ni.u_eject_fifo.g_entry[0].word_q[120]`, and chain 13 took nine. So
`scan_in[8]` was not the only one. It was the one that the flow's chain
tracer named on the ninth runs, because the tracer stops at the first
chain that it cannot follow, and chain 8 comes before chain 13.

## Cause

The reorder times the shift mode in a child process, which read the shift
SDC before it propagated the clocks and without `::clock_tree_built`.
`at_mean_arrival test_clk` then returns `-clock test_clk` alone, so the
scan inputs' `-min 0.1` counted from the ideal clock edge while the first
flop's clock came through the built tree. The link's hold requirement was
the whole insertion delay, as the report of `scripts/port_link_timing.tcl`
shows for `scan_in[8]` read that way (fast corner, delay cells removed):

```
   0.000    0.000   clock network delay (propagated)
   0.100    0.100 v input external delay
   0.057    0.161 v scan_port_buffer_1710977/X (sg13g2_buf_1)
            0.162   data arrival time
   0.003    1.661 ^ u_ni.u_eject_fifo.g_entry[0].word_q[120]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
            1.616   data required time
           -1.454   slack (VIOLATED)
```

The constraints were checked as the other candidate. Read on the built
tree, as sign-off reads them, the same input delay counts from
`g_input[2].u_port.in_data_q[119]`, the register nearest the mean arrival
(1.579 ns fast, 3.511 ns slow). The first flop of chain 8 sits at that
mean, and the link's requirement is only the 5% derate between the two
registers' clocks (1.496 ns early against 1.661 ns late). OpenSTA gives no
reconvergence credit to an input delay with a reference pin, so the shared
path from `test_clk` through `u_clk_mux` (0.701 ns early, 0.775 ns late)
counts too:

```
   0.000    1.496 ^ g_input[2].u_port.in_data_q[119]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.100    1.596 v input external delay
            1.658   data arrival time
   0.003    1.661 ^ u_ni.u_eject_fifo.g_entry[0].word_q[120]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.000    1.711   clock reconvergence pessimism
            1.616   data required time
            0.042   slack (MET)
```

So the shift SDC's port budget is not the cause, and it stays as it was.
The budget is derived in the router's block document, section Scan ports.
Only `scan_in[13]` misses hold on the built tree. Its first flop hangs on
a leaf buffer 0.22 ns later than the reference's.

## Fix

The reorder's child and `escan check` now read the shift SDC with the wire
parasitics estimated first and `::clock_tree_built` at 1. The unit tests
`reorder_times_ports_on_the_built_tree` and
`check_times_ports_on_the_built_tree` use a case whose every flop sits
behind three delay cells, with port budgets from `at_mean_arrival`. Before
the fix reorder put one hold cell on its scan-in link and check failed on
that link (-0.162 ns fast). After it both pass.

## Before and after

`scripts/port_link_timing.tcl` on the run's `4_cts.odb` with the reorder's
delay cells removed from every scan-in link (shift mode, placement
parasitics with the flow's wire RC, propagated clocks, 5% derates). Before
is the SDC read as the child read it, after is the SDC read on the built
tree. The command was, with the standard cells and the SRAM views made by
`flow/sram_liberty.sh` in each list:

```
PORT_LINK_ODB=4_cts.odb PORT_LINK_SLOW="..." PORT_LINK_FAST="..." \
  PORT_LINK_SDC=blocks/router/constraints/router_shift.sdc PORT_LINK_READ=ideal \
  openroad -no_init -exit scripts/port_link_timing.tcl
```

and again with `PORT_LINK_READ=built`. The tool's own child (`::escan::reorder::ChildTime`, at commit
`d6c8ba9` and with the fix) gave the same slacks. Hold slack in ns.

| Port | Delay cells in the run | Fast, before | Fast, after | Slow, before | Slow, after |
|---|---:|---:|---:|---:|---:|
| `scan_in[1]` | 4 | -0.760 | 0.736 | -1.899 | 1.429 |
| `scan_in[3]` | 7 | -1.408 | 0.088 | -3.104 | 0.224 |
| `scan_in[5]` | 7 | -1.387 | 0.109 | -3.164 | 0.165 |
| `scan_in[6]` | 5 | -1.243 | 0.253 | -2.955 | 0.374 |
| `scan_in[8]` | 8 | -1.454 | 0.042 | -3.172 | 0.157 |
| `scan_in[9]` | 6 | -1.288 | 0.208 | -3.137 | 0.191 |
| `scan_in[10]` | 7 | -1.438 | 0.058 | -3.135 | 0.193 |
| `scan_in[11]` | 5 | -1.138 | 0.359 | -2.707 | 0.621 |
| `scan_in[12]` | 6 | -1.371 | 0.125 | -3.130 | 0.199 |
| `scan_in[13]` | 9 | -1.691 | -0.195 | -3.582 | -0.254 |
| `scan_in[14]` | 5 | -1.153 | 0.343 | -2.733 | 0.595 |
| Falling-edge first flops (0, 2, 4, 7, 15) | 0 | 8.583 or more | 10.079 or more | 6.661 or more | 9.989 or more |

Shift-mode hold endpoints below zero on this database fall from 31 to 1 at
each corner. Besides the 11 scan-in links, the 20 others are the `GATE`
pins of the packetiser's lane gates and the injection FIFO's entry gates,
fed from `ni_tx_valid` and the other interface inputs, which the old read
also timed from the ideal edge. With the delay cells kept and the SDC read
on the built tree, `scan_in[8]` has 1.642 ns of hold slack at the fast
corner and 4.33 ns less shift setup slack at the slow corner (10.512
against 14.844 ns). Sign-off passed on that surplus. The 69 cells take
1,107 um2.

With the tool's 0.05 ns margin and its cell delays, the fixed reorder
would put about one `sg13g2_dlygate4sd1_1` on `scan_in[8]` and two cells
on `scan_in[13]`, on this order of the chains. That is an estimate. The
reorder prices the port link from the same timing, so it may also choose
other first flops.

## Not checked

No flow was run with the fix, so there is no reorder result, routed
database or sign-off of the tool's pass with it. On four of the padded
links (`scan_in[6]`, `[9]`, `[11]` and `[14]`) the flow's repair after the
reorder, which on this run still left the test pins free, resized the port
buffer and the first delay cell to `sg13g2_buf_4` or `sg13g2_buf_2`. The
reorder's own list of 1,246 shift-mode hold endpoints in `reorder.rpt` was
taken before that repair and was not timed again.
