# electrum-scan

SHELL := /bin/bash
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

.PHONY: all test unit checks reduced-checks faults ci full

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

# Planted faults, each in a copy of the tree
faults:
	python3 tests/faults/run.py

# Continuous integration: tests, bench, reduced router end to end
ci: test router-bench router-reduced reduced-checks faults

# Full-size results from committed files
full: router-all
