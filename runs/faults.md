# Planted faults

CI plants each fault of `tests/faults/faults.tsv` in a copy of the tracked
tree and runs the fault's check there, which must fail. `tests/faults/draw.py`
drew the rows from a fixed list of operators (relational, arithmetic,
constant, negate, delete, edge) with the seeds given in each row. The table
was committed before each row was first run. Rows are only added.

## Run of 21 December, commit c8955e9

`python3 tests/faults/run.py` in the working tree, after `make
early-reference` on the reduced router's placed database:

| Row | Place | Operator | Check | Result |
|---|---|---|---|---|
| F01 | `tool/escan/report.tcl`, a length test in the report writer | relational | unit tests | caught, 52 failing lines (`balance_forced_spread_is_reported` first) |
| F02 | `tool/escan/journal.tcl`, the net deletion of the apply step | delete | unit tests | caught by `journal_undo_after_failure_halfway` and `journal_undo_after_failure_at_last_edit` |
| F03 | `tool/escan/escan.tcl`, option registration | delete | unit tests | caught, almost every test fails |
| F04 | `blocks/router/constraints/router.sdc`, the interface input group | delete | `tests/faults/check_sdc.sh` | caught, `excepted_endpoints is 2190, 1846 in the committed tree` |
| F05 | `blocks/router/rtl/mesh_router.sv`, a VC loop bound | constant | router testbench | caught, `BENCH FAIL watchdog expired at 300002.5 ns` |

```
faults: 5 passed, 0 failed
```

## F04 was missed first

The first run of F04 compared only the failing items of signoff's early
constraint checks with those of the committed tree, and passed. With the
interface inputs budgeted against `clk`, every input still has a delay and
every path into `ni_clk` registers is bounded by the crossing constraints, so
no item fails. What changes is the set of endpoints that the exceptions
cover (1,846 to 2,190). signoff's record check would see that, but an early
run does not run it, so `check_sdc.sh` now also compares the early run's
figures with the committed tree's. F04 was then caught.

## Row F06, 23 December

F06 was drawn into `tool/escan/inner.tcl`, the order inside blocks, with
`python3 tests/faults/draw.py --seed 1223 --group tool:1:unit:tool/escan/inner.tcl`,
and the table was committed (commit `2b8dd1b`) before its first run.

| Row | Place | Operator | Check | Result |
|---|---|---|---|---|
| F06 | `tool/escan/inner.tcl`, the test that a gating group has no owning block yet | negate | unit tests | caught, the unit tests failed with status 1 (118 s) |

`python3 tests/faults/run.py --only F06` on commit `2b8dd1b`:

```
fault F06: caught, unit failed with status 1 (118 s)
faults: 1 passed, 0 failed
```
