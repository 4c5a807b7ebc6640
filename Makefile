# electrum-scan

SHELL := /bin/bash
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

.PHONY: all test unit checks ci full

all: test

include blocks/router/tb/bench.mk
-include blocks/router/flow/router.mk

# Tool and measurement tests
unit:
	tclsh tests/run_unit.tcl

checks:
	bash tests/checks/run.sh

test: unit checks

# Continuous integration: tests, bench, reduced router end to end
ci: test router-bench router-reduced

# Full-size results from committed files
full: router-all
