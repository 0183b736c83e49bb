# Yenisei-PTB build

SHELL := /bin/bash
export TMPDIR ?= /tmp

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
MACRO_MODEL := sim/fakeregfile_128x64.sv

.PHONY: all ci lint unit pytest model signoff signoff-design signoff-early clean

all: place

include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include flow/eco.mk
include flow/views.mk
include tests/layout.mk
include tests/sim.mk

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module ptb $(RTL) $(MACRO_MODEL)

unit:
	tests/unit/run.sh

pytest:
	python3 -m pytest -q model

# Check the protocol models (outside CI)
model:
	model/run_models.sh

# Judge lock, design.json and the bench
signoff-design:
	signoff run signoff/ptb.toml --only lock,design,bench --out build/signoff/ci_design

# Judge constraints and taps on the placed database
signoff-early: build/pnr/5_detail_place.odb
	signoff run signoff/ptb.toml --early build/pnr/5_detail_place.odb --out build/signoff/ci_early

# Everything that CI runs
ci:
	tests/ci.sh

# Build the frozen layout to GDS and the kit-update ECO on it, then run
# every check of the sign-off command and the project's own checks on both
# layouts. The layouts are built past the gate of detailed routing
# (PNR_ROUTE_GATE=0), so that every check judges a routed layout;
# check-route-gate then reports a miss of the gate with its figures. A
# layout that is not built fails the checks that read it, and the sign-off
# command still runs. Every step runs, and the target fails if any of them
# failed.
SIGNOFF_CORES ?= 8
SIGNOFF_CHECKS = check-route-gate check-floorplan check-layout check-scan check-xprop check-eco
signoff:
	@status=0; \
	if $(MAKE) --no-print-directory $(PNR_DIR)/6_final.gds PNR_ROUTE_GATE=0; then \
	  $(MAKE) --no-print-directory $(ECO_DIR)/6_final.gds PNR_ROUTE_GATE=0 || \
	    { echo "make signoff: the ECO layout was not built"; status=1; }; \
	else \
	  echo "make signoff: the frozen layout was not built, nor the ECO on it"; status=1; \
	fi; \
	signoff run signoff/ptb.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/ptb_eco.toml -j $(SIGNOFF_CORES) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
