# Unused phase codes of the scaler and the gradient

UNUSED_STATE_RUN := $(PYTHON) eco/eco1/unused_state/unused_state.py
UNUSED_STATE_RELEASE_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v
UNUSED_STATE_SOURCE ?= netlist
UNUSED_STATE_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v
UNUSED_STATE_FILELIST ?= rtl/fde.f
UNUSED_STATE_BENCH ?= tb/fde_tb.sv
UNUSED_STATE_CASES ?= tests/cases
UNUSED_STATE_OUT ?= build/unused-state/$(UNUSED_STATE_SOURCE)

.PHONY: unused-state-1.0 unused-state unused-state-break

# Expect every case to fail on release 1.0
unused-state-1.0:
	$(UNUSED_STATE_RUN) --source netlist --netlist $(UNUSED_STATE_RELEASE_NETLIST) --expect known-miss \
		--bench $(UNUSED_STATE_BENCH) --cases $(UNUSED_STATE_CASES) --out build/unused-state/release-1.0

# Expect every case to pass, on RTL (a source list) or on a synthesized or final netlist
unused-state:
	$(UNUSED_STATE_RUN) --source $(UNUSED_STATE_SOURCE) --netlist $(UNUSED_STATE_NETLIST) --filelist $(UNUSED_STATE_FILELIST) \
		--expect pass --bench $(UNUSED_STATE_BENCH) --cases $(UNUSED_STATE_CASES) --out $(UNUSED_STATE_OUT)

# Rename the phase flip-flops in a copy of the release netlist: the run must end in cannot run, with exit status 2
unused-state-break:
	mkdir -p build/unused-state
	$(UNUSED_STATE_RUN) --source netlist --netlist $(UNUSED_STATE_RELEASE_NETLIST) --expect known-miss --break flop-names \
		--bench $(UNUSED_STATE_BENCH) --cases $(UNUSED_STATE_CASES) --out build/unused-state/break \
		> build/unused-state/break.log 2>&1; status=$$?; cat build/unused-state/break.log; \
	if [ $$status -eq 2 ] && grep -q "cannot run: found no flip-flop" build/unused-state/break.log; then \
		echo "unused-state-break: PASS, the renamed copy cannot run"; \
	else \
		echo "unused-state-break: FAIL, the renamed copy gave exit status $$status"; exit 1; \
	fi
