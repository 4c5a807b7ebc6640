# electrum-scan

SHELL := /bin/bash
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

.PHONY: all test unit checks reduced-checks early-reference faults ci full

all: test

include blocks/router/tb/bench.mk
-include blocks/router/flow/router.mk

# Tool and measurement tests
unit:
	tclsh tests/run_unit.tcl

checks:
	bash tests/checks/run.sh

test: unit checks

# Chains, shifting and scan wire of the reduced router after routing
reduced-checks:
	bash tests/flow/reduced_checks.sh

# Constraint verdicts of the committed tree, which the constraint faults
# are judged against; a FAIL here is a listed known issue, a missing report
# is an error
early-reference:
	rm -rf build/early_reference
	-signoff run signoff/router.toml --early \
	  build/router_reduced/results/ihp-sg13g2/router_reduced/escan/3_place.odb \
	  --out build/early_reference > build/early_reference.log 2>&1
	tail -1 build/early_reference.log
	test -f build/early_reference/report.json

# Planted faults, each in a copy of the tree
faults: early-reference
	python3 tests/faults/run.py

# Continuous integration: tests, bench, reduced router end to end
ci: test router-bench router-reduced reduced-checks faults

# Full-size results from committed files
full: router-all
