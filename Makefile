# Violet-FDE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fde.toml

.PHONY: all model model-check bench mutants coverage xcheck ci clean

all: bench

# Reference model and bench cases
model:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Sign-off checks of the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff-coverage

# Four-state check of the outputs after reset
xcheck:
	scripts/xcheck.sh --out build/xcheck

include flow/flow.mk
include flow/views.mk
include scripts/frame_rate.mk
include scripts/signoff.mk
include scripts/ports.mk
include flow/review.mk
include tests/tests.mk
include tests/netlist/netlist.mk
include tests/lockstep/lockstep.mk
include scripts/integration.mk
include scripts/mission.mk
include tests/unused_state/unused_state.mk
include scripts/reference.mk
include scripts/same_function.mk
include scripts/power.mk
include scripts/power_estimate.mk

# Continuous integration
ci: model-check bench coverage mutants scenario fault xcheck filelist lockstep flow-ci netlist-fault

# CI's netlist comes from its own synthesis, which flow-ci runs first
ci: FAULT_NETLIST = build/flow/results/ihp-sg13g2/fde/ci/1_2_yosys.v

clean:
	rm -rf build/*
