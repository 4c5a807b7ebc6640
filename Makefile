# electrum-scan

SHELL := /bin/bash
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

.PHONY: all test unit checks reset-crossings reduced-checks early-reference faults ci full

all: test

include blocks/router/tb/bench.mk
-include blocks/router/flow/router.mk

# Tool and measurement tests
unit:
	tclsh tests/run_unit.tcl

checks:
	bash tests/checks/run.sh

# Reset-domain crossings of the full-size router in functional mode
RESET_CROSSINGS_OUT ?= build/reset_crossings
RESET_CROSSINGS_RTL := $(shell $(PYTHON_EXE) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/router.json)

reset-crossings:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME must be set"; exit 1; }
	$(PYTHON_EXE) scripts/reset_crossings.py --top mesh_router --out $(RESET_CROSSINGS_OUT) \
	  --tie test_mode=0 --tie scan_en=0 --cells blocks/router/tb/kit_cells.sv \
	  --blackbox $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  --synchronisers '*sync_ff*' $(RESET_CROSSINGS_RTL)

test: unit checks reset-crossings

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
