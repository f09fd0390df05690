# demod_slice: model vectors, simulation, flow and sign-off

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CONFIG := signoff/demod_slice.toml

.PHONY: all vectors test ci-flow signoff clean

all: test

vectors:
	$(PYTHON) tests/gen_cases.py

# The test command: lock, design, bench, coverage and mutants in the sign-off tool
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# The routed block, its own checks and every check of the sign-off command
signoff:
	$(MAKE) gds views
	$(MAKE) CHECK_STAGE=8_final check-floorplan check-cells check-port-skew scan-final fourstate
	$(MAKE) check-views-lef check-views-liberty check-views-netlist check-views-timing check-views-selftest
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/demod_slice

# CI's flow: through placement, then the early sign-off, the floorplan, cell and scan checks, and the four-state run
ci-flow: place check-floorplan check-cells scan early fourstate

include flow/flow.mk
include tests/tests.mk

clean:
	rm -rf build/*
