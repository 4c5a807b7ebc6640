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
