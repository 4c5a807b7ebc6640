Router reset crossings
======================

A listing of the synthesised netlist's reset-domain crossings showed that a
reset of one domain reached registers of the other reset domain through
logic. Each reset pin was asserted asynchronously through a synchroniser
whose stages it cleared, so an assertion shortly before a clock edge could be
taken by some registers and missed by others. Zero-delay simulation cannot
show it. The RTL before the change is that of commit ``f01c732``.

Cause
-----

Three places used a reset, while it asserted, as data or as the clear of
part of a logic block whose other registers kept running:

- ``eject_ok`` in ``mesh_router.sv`` took ``ni_side_rst_n`` and the ejection
  FIFO's free count, which the same reset cleared, into the switch
  allocation, whose registers only ``rst_n`` clears;
- a crossing FIFO's writer reset cleared the uncommitted offset and the
  writer's enables at once, while the committed pointer and the entry clock
  gates, which only the reader's reset clears, loaded from them;
- ``tx_ready`` and the packetiser in ``network_interface.sv`` took
  ``router_side_rst_n`` and the injection FIFO's free count as data.

Fix
---

Each reset pin is now sampled as data by three flops with no clear in its own
domain, so the domain enters and leaves reset on its clock's edges. A
qualifier (the second stage and the third) closes ``ni_tx_ready``, the
router's local output and every write into a crossing FIFO one edge before
the third stage clears the domain, and a writer's close acts on its FIFO half
only through that qualifier. Each domain's own reset is carried into the
other domain by a second such synchroniser, which clears the FIFO half that
the first domain reads after the reader's pointer synchronisers are held.
The block document (Mesh router block, section Clocks and resets) gives the
edges, the minimum pulse and what each reset drops and keeps.

The review of the change (Design review, section Review of the synchronised
resets) found that a packet's commit moved a FIFO's Gray pointer by several
bits at once. The FIFO now publishes the committed entries one a cycle.

The check
---------

``make reset-crossings`` (``scripts/reset_crossings.py``) maps the flattened
RTL, with ``test_mode`` and ``scan_en`` at 0, to single-bit gates and
flip-flops and judges every reset source (rule A: a register with no clear
of its own, on the clock of every register it clears) and every register or
clock gate that a reset reaches without clearing it (rule B, with the
reset's synchroniser stages held asserted). Its 19 cases in
``tests/cases/reset_crossings`` were written from its specification apart
from the script and pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - Rule A
     - Rule B
     - Verdict
   * - Commit ``f01c732``
     - 6
     - 8,576
     - FAIL
   * - This change
     - 0
     - 0
     - PASS

On the earlier RTL, rule A names both reset pins and the four
synchronisers' second stages, and rule B names the registers of the three
places above, among them ``front_valid_q``, ``vc_active_q``,
``out_busy_q``, ``credit_q``, the arbiter masks and the traffic counters
reached by ``ni_rst_n``, and ``pending_tail_q``, ``message_vc_q`` and the
injection FIFO's ``commit_q``, ``commit_gray_q`` and entry gates reached by
``rst_n`` (``resets/reset_crossings_before.txt``, 8,320 of the lines being
FIFO word bits). The first run of the script on the new RTL reported the
interface's header clock gate, whose registers are all cleared by the reset
that reaches it or are local data; the rule for clock gates was narrowed to
judge a gate only through a register behind it that the reset does not
clear, with a case of its own (``gate_own_reset``).

Benches
-------

Both router benches pass at full size and reduced with a run added at
``ni_clk`` 6.5 ns, so that some run applies each period that the design
states (sign-off's bench check failed without it). The bench's port rules and
message accounting now follow the entry and exit edges, and it holds each
reset for five periods of the slower clock. Sweeps on this RTL: 51 of 51
seeded full-size runs with ``ni_clk`` between 2.5 and 12 ns, and 204 of 204
reduced runs (four ``ni_clk`` periods, and three pairs of both clocks).

The FIFO bench (``make router-bench-fifo``) fails on the earlier FIFO at
its first multi-entry commit (``published Gray pointer changed 0000 to
0011``) and passed 144 of 144 seeded runs on this one, after a race of the
bench's own reset release with the write clock was removed (20 of 144 runs
had failed on it). ``signoff run signoff/router.toml --only
design,bench,coverage,mutants`` passed: lines 369 of 369, branches 131 of
131, mutants 27 of 30 and 18 of 20 in control logic.

Not run or not met here: a bench with link partners that leave reset one
edge apart from the router; the three-channel bench, which fails on both
RTLs (Mesh router block, section Verification).

The synchronised-reset run
--------------------------

In a clean clone of commit ``dca971b`` with an empty ``build/``, started at
09:24 UTC: ``make -k -j4 router-judge-baseline router-judge-escan-inner
router-signoff-baseline router-signoff-escan-inner``, clk 9.7 ns and ni_clk
6.5 ns. Two earlier starts of the same run were stopped: the first when the
review found the FIFO's Gray step (commit ``68ce26d``), the second when the
baseline's stitch stopped on a seventeenth chain (commit ``7ff5885``, chain
limit 530; Router frozen start, section Start of the synchronised resets).
Excerpts are in ``release_resets``.

- Start rebuilt from synthesis in 7 minutes (DEF sha256 ``dc9df571...``).
- Baseline: detailed routing 54 min, five rounds of antenna repair with 137
  diodes, zero violations at the end, one antenna net left
  (``link_in_data[348]`` into ``hold29446``, ratio 630 against 200).
- The tool's whole pass (``escan_inner``): ``escan stitch`` in 8.6 s,
  ``escan reorder`` in 138.6 s (82.3 s of it hold), 2,959 links changed,
  576 hold cells, chains of 519 to 520 against the limit of 531. Its final
  figures step stopped (FLW-0912): the stock setup repair had strung 34
  ``rebuffer`` cells between ``u_ni.u_inject_fifo.offset_q[1]`` and the
  next flop of chain 1, and the flow's chain tracer followed at most 32.
  Commit ``eb5575d`` raised that limit, which nothing else reads, and the
  pass was rebuilt from the same start: detailed routing 48 min, two
  rounds of antenna repair with 133 diodes, zero violations, no antenna net
  left.
- Judge: the tool's pass passes ``escan check``, the shift testbench and
  the wirelength script. The stock chains fail ``escan check`` and the
  shift testbench, as before (README, known issues).
- Bar 1: routed scan wire 312,269 um against the stock chains' 248,335 um
  (+25.7%), not met.

Sign-off ran every block check on both layouts but ``lock``, which compares
the project with a folder outside it, and ``record``, which stopped on the
tool's pass for want of a committed row of figures in ``runs/signoff.csv``:
the make's sign-offs ran the timing group, routing, drc, placement, equiv,
crossings, structure, gatesim, macros, grid, antenna, power, ir and lvs;
``rtl`` and ``size`` ran apart, and ``frozen``, ``rebuilt``, ``levels``,
``goals`` and ``faults`` have nothing to judge (``N/A``). ``design``,
``bench``, ``coverage`` and ``mutants`` ran on the RTL (section Benches).

.. list-table::
   :header-rows: 1

   * - Check
     - Baseline
     - Tool's whole pass
   * - crossings, equiv, rtl, gatesim, size
     - pass
     - pass
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - pass
   * - electrical, clocks, sdc, constrained, exceptions, corners,
       parasitics
     - pass
     - pass
   * - structure
     - fail, then pass
     - pass
   * - power (mW), ir
     - fail, then pass (45.2 mW)
     - pass
   * - antenna
     - fail: one net
     - pass
   * - slack
     - fail: clk setup -0.610 ns (14 endpoints), shift hold -0.029 ns
       (2 scan links of the stock chains)
     - fail: clk setup -0.245 ns (9 endpoints)

The baseline's structure check failed on the lockup latches' ``[[allow]]``
entry, which matches nothing in the stock chains, and its power check on
the workload, which ran ``ni_clk`` at the bench's 5 ns against the
signed-off 6.5 ns, and the drop check with it. Commit ``0316adb`` allows the
latches only for runs stitched by the tool and runs the workload at 6.5 ns;
the three checks then passed on the same layout
(``signoff_baseline_apart.txt``). The tool's pass was signed off by the
make before that commit, with the latches allowed and a workload that its
power check accepted.

Both layouts miss ``clk`` setup at the slow corner on paths from
``link_out_ready[3]``. The baseline's worst (``link_out_data[337]``) starts
from an input delay of 1.94 ns on a reference register at 2.68 ns of clock
latency and passes an ``sg13g2_o21ai_1`` that drives 147 fF with a slew of
2.2 ns (1.74 ns of delay). ``ni_clk`` keeps 0.168 ns (baseline) and
0.012 ns (tool) at 6.5 ns. Hold is met at both corners in both
(``clock_slack_*.txt``).

Bar 4 with a band of zero width (``bar4_zero_band.rst``): met. Setup WNS
-0.245 ns against -0.610 ns and TNS -0.944 ns against -4.194 ns at the slow
corner, no hold miss, no router or DRC marker in either layout, cell area
991,889 um2 against 983,047 um2 (+0.90%). Bar 2: no shift hold endpoint
below zero at either corner in the tool's pass (worst +0.104 ns fast).

An OpenSTA search with preset and clear arcs enabled, to time each reset's
last stage through the clear pins to the next registers, did not end for
20 paths of one stage within four minutes on the routed baseline, and a
script over all four stages was stopped after 35 minutes, so those paths
stay untimed.

Seed reruns and band
~~~~~~~~~~~~~~~~~~~~

At commit ``eb5575d``, ``make -k -j2 -o router-baseline -o router-start
router-signoff-seed2 router-signoff-seed3`` rerouted the baseline's global
route with ``OR_SEED`` 2 and 3, holding the baseline as built at
``dca971b`` (its stage inputs differ only in the chain-tracing limit). Both
gave a ``6_final.odb`` and ``6_final.v`` byte-identical to the baseline's,
and their sign-offs the same figures, so the band has zero width
(``band.txt``). The bar 4 table with that band (``bar4.rst``, made with
``scripts/bar4_table.py`` apart from the make, whose ``router-bar4`` target
would sign the baseline off again) is met, with the same rows as the table
with no seed.

Setup at clk
------------

Both layouts of the synchronised-reset run missed ``clk`` setup at the slow
corner, where the layouts of commit ``f01c732`` had met it (baseline
+0.022 ns). Sign-off's timing session of each layout was read again
(``scripts/signoff_session.tcl``). Every ``clk`` endpoint within 0.3 ns of
its limit started at a ``link_out_ready`` port: 63 in the baseline (14
below zero, worst -0.610 ns) and 36 in the tool's pass (9 below zero, worst
-0.245 ns). The port's input delay is 20% of the period, and the port fed
both allocators ahead of the crossbar into the output registers and ahead of
the traffic counters. In the baseline ``packet_count_q[15]`` kept only
+0.011 ns on such a path.

The baseline's worst path lost most of its time on one net. An
``sg13g2_o21ai_1`` of the crossbar (``_44685_``) drove 528 um of routed wire
(Metal3 151 um, Metal4 86 um, Metal5 288 um) to an inverter that global
placement had put 440 um away, with 147 fF, a slew of 2.20 ns and 1.74 ns of
delay. The flow's own database after global route
(``5_1_grt.odb``, ``5_1_grt.sdc``, global-route estimate) gave the same path
+0.283 ns, with 97 fF and 1.19 ns on that cell, so repair left it alone.

.. list-table:: The baseline's worst path, flow estimate and sign-off
   :header-rows: 1

   * - Item
     - Flow, global route
     - Sign-off, extracted
   * - Slack (ns)
     - +0.283
     - -0.610
   * - Port to register (ns)
     - 6.71
     - 7.63
   * - ``_44685_`` load (fF), slew (ns), delay (ns)
     - 97, 1.46, 1.19
     - 147, 2.20, 1.74
   * - Reference register minus capture clock (ns)
     - 0.154
     - 0.130

The input delays' reference register differs as the README had suspected:
the flow's constraints name ``u_ni.u_eject_fifo.g_entry[13].word_q[75]``,
chosen after the tree, and sign-off names ``g_entry[4].word_q[89]``. In
sign-off's extraction their clocks arrive at 2.624 and 2.677 ns, so the
flow's choice gives these port paths 0.053 ns more than sign-off does, a
small part of the gap.

``scripts/layer_capacitance.py`` compared the flow's layer values with
sign-off's extraction of the same routed wires of the baseline. Sign-off
extracts the slow corner at maximum RC and the fast corner at minimum RC
(capacitance units of 1.12 and 0.88 pF), while ``flow/layer_rc.tcl`` is
nominal at both:

.. list-table:: Wire capacitance, fF per routed um
   :header-rows: 1

   * - Layer
     - Flow
     - Fit, slow
     - Fit, fast
   * - Metal2
     - 0.169
     - 0.158
     - 0.124
   * - Metal3
     - 0.183
     - 0.219
     - 0.172
   * - Metal4
     - 0.167
     - 0.181
     - 0.142
   * - Metal5
     - 0.167
     - 0.210
     - 0.165
   * - TopMetal1
     - 0.111
     - 0.135 to 0.146
     - 0.106 to 0.115
   * - Via (fF each)
     - none
     - 0.106
     - 0.083

Over all nets of at least 20 um, extraction read 1.167 times the estimate at
the slow corner and 0.917 times at the fast corner. With those fits (via
capacitance spread over the wire, about one via every 10.6 um) the flow's
global-route database gives the worst path -0.174 ns, so the estimate keeps
0.44 ns of the gap on that one net, and it gives ``packet_count_q[15]``
-0.40 ns where sign-off reads +0.011 ns.

The tool's worst path, into ``out_tail_q[4]``, ran through 20 ``rebuffer``
cells in series (2.3 ns) that the setup repair at global route had left.
Removing such chains was tried on the tool's global-route database and
dropped: the chain from ``u_ni.u_inject_fifo.offset_q[1]`` repeated a long
scan link, and without it that flop drove 371 fF and ``ni_clk`` fell to
-2.85 ns.

Fix
~~~

``flow/repair_parasitics.tcl`` gives repair the fitted capacitance at each
corner and a slew limit of 1.5 ns, from the resizing step on (commit
``51550db``). A first run with that alone (clean clone, commit ``51550db``)
was stopped at global route: the stock setup repair there ended at
-0.649 ns (baseline) and -0.670 ns (tool's pass), both on
``packet_count_q[15]``, and could not repair further (RSZ-0062). Repair with a
truer estimate could not make up a port path through both allocators.

Commit ``0413ced`` takes the late port out of the allocators. A channel
asks for a link output on ``link_out_ready`` as registered at the edge before
(``link_ready_q``), and a granted flit is launched, taken from its buffer
and charged a credit only if ``link_out_ready`` is high at that edge. The
block document's Flow control section gives the behaviour. The router
benches at both sizes, the FIFO bench, ``make reset-crossings`` and
sign-off's ``design``, ``bench``, ``coverage`` (373 of 373 lines, 133 of 133
branches) and ``mutants`` pass on the new RTL. The mutants check first
caught 26 of 30 (18 of 20 in control logic), and one survivor let link 0
take a flit from its buffer while ``link_out_ready`` was low, which no bench
drove. The bench now lowers two partners' ready 16 times in traffic; with
that the survivor is caught (27 of 30, 18 of 20), and a copy of the RTL with
the launch never gated fails the bench (``port 3 sent a flit while its
partner was not ready``). The layouts below were signed off with the bench
before that change.

The registered-ready run
~~~~~~~~~~~~~~~~~~~~~~~~

In a clean clone of commit ``0413ced`` with an empty ``build/``, started at
20:10 UTC: ``make -k -j6 router-judge-baseline router-judge-escan-inner
router-signoff-baseline router-signoff-escan-inner router-signoff-seed2
router-signoff-seed3``, clk 9.7 ns and ni_clk 6.5 ns. The start was rebuilt
from synthesis (Router frozen start, section Start of the registered link
ready). ``rtl`` and ``size`` were run apart on both layouts at the same
commit (``signoff_*_rtl_size.txt``), and ``design``, ``bench``,
``coverage`` and ``mutants`` on the RTL at commit ``0413ced``. Excerpts are in
``release_registered``.

The repair after the tree ended at -0.00 ns (baseline) and -0.02 ns (tool's
pass) after hold repair, against -0.63 and -0.79 ns in the run with the
fitted parasitics alone. At global route the flow's own estimate ended at
-0.27 and -0.24 ns, on the interface's entry gates and the traffic counters,
both of which sign-off then read with slack to spare. Both layouts routed
to zero violations with no antenna net left.

.. list-table:: Sign-off slack at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Figure
     - Baseline before
     - Baseline after
     - Tool's pass before
     - Tool's pass after
   * - ``clk`` setup
     - -0.610 (14 endpoints)
     - +0.284
     - -0.245 (9 endpoints)
     - +0.392
   * - ``ni_clk`` setup
     - +0.168
     - +0.259
     - +0.012
     - +0.290
   * - Hold, worst of both clocks and corners
     - +0.147
     - +0.117
     - +0.136
     - +0.111

"Before" is the synchronised-reset run above, "after" this run
(``clock_slack_*.txt``). The worst ``clk`` path of the baseline now runs
from an SRAM's read data into ``front_data[2]`` of port 4, and that of the
tool's pass from the ejection FIFO's ``offset_q[0]`` into the output
register. Sign-off's slack check passes on both layouts, and so does every
other block check that the make ran (timing group, routing, drc,
placement, equiv, crossings, structure, gatesim, macros, grid, antenna,
power, ir, lvs), with ``rtl`` and ``size`` apart.

- Judge: the tool's pass passes ``escan check``, the shift testbench and the
  wirelength script; the stock chains fail ``escan check`` and the shift
  testbench as before.
- Bar 1: routed scan wire 309,153 um against the stock chains' 240,734 um
  (+28.4%), not met.
- Bar 2: no shift hold endpoint below zero in the tool's pass (worst
  +0.057 ns, fast corner).
- Bar 3: chains of 520 to 521 against the limit of 531.
- Bar 4 (``bar4.rst``): met, setup and hold met in both layouts, no router
  or DRC marker, cell area 1,000,790 um2 against 991,236 um2 (+0.96%).
- Seed reruns: ``OR_SEED`` 2 and 3 from the baseline's global route gave a
  ``6_final.odb`` and ``6_final.v`` byte-identical to the baseline's, so the
  band again has zero width (``band.txt``).
