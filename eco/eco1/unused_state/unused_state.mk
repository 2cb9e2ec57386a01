# Unused codes of the state registers and counts

UNUSED_STATE_RUN := $(PYTHON) eco/eco1/unused_state/unused_state.py
UNUSED_STATE_RELEASE_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v
UNUSED_STATE_RELEASE_OUT ?= build/unused-state/release-1.0
UNUSED_STATE_BREAK_OUT ?= build/unused-state/break
UNUSED_STATE_SOURCE ?= netlist
UNUSED_STATE_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v
UNUSED_STATE_FILELIST ?= rtl/fde.f
UNUSED_STATE_BENCH ?= tb/fde_tb.sv
UNUSED_STATE_CASES ?= tests/cases
UNUSED_STATE_OUT ?= build/unused-state/$(UNUSED_STATE_SOURCE)

.PHONY: unused-state-1.0 unused-state unused-state-break unused-state-mutant

# Expect every case with a checked code to fail on release 1.0
unused-state-1.0:
	$(UNUSED_STATE_RUN) --source netlist --netlist $(UNUSED_STATE_RELEASE_NETLIST) --expect known-miss \
		--bench $(UNUSED_STATE_BENCH) --cases $(UNUSED_STATE_CASES) --out $(UNUSED_STATE_RELEASE_OUT)

# Expect every case to pass, on RTL (a source list) or on a synthesized or final netlist
unused-state:
	$(UNUSED_STATE_RUN) --source $(UNUSED_STATE_SOURCE) --netlist $(UNUSED_STATE_NETLIST) --filelist $(UNUSED_STATE_FILELIST) \
		--expect pass --bench $(UNUSED_STATE_BENCH) --cases $(UNUSED_STATE_CASES) --out $(UNUSED_STATE_OUT)

# Rename the phase flip-flops, then those of the counts, in copies of the release netlist: each run must end in cannot
# run, with exit status 2
unused-state-break:
	mkdir -p $(UNUSED_STATE_BREAK_OUT)
	@for kind in flop-names count-names; do \
		$(UNUSED_STATE_RUN) --source netlist --netlist $(UNUSED_STATE_RELEASE_NETLIST) --expect known-miss --break $$kind \
			--bench $(UNUSED_STATE_BENCH) --cases $(UNUSED_STATE_CASES) --out $(UNUSED_STATE_BREAK_OUT)/$$kind \
			> $(UNUSED_STATE_BREAK_OUT)/$$kind.log 2>&1; status=$$?; cat $(UNUSED_STATE_BREAK_OUT)/$$kind.log; \
		if [ $$status -eq 2 ] && grep -q "cannot run: found no flip-flop" $(UNUSED_STATE_BREAK_OUT)/$$kind.log; then \
			echo "unused-state-break: $$kind PASS, the renamed copy cannot run"; \
		else \
			echo "unused-state-break: $$kind FAIL, the renamed copy gave exit status $$status"; exit 1; \
		fi; \
	done

# Run the cascade's count cases on a copy of the patched RTL with mutant 110 of sign-off's mutant run
# The bench forces no count, so the mutant survives it. This run must catch it: every case must fail.
UNUSED_STATE_MUTANT_OUT ?= build/unused-state/mutant-110
unused-state-mutant: eco1-src
	rm -rf $(UNUSED_STATE_MUTANT_OUT) && mkdir -p $(UNUSED_STATE_MUTANT_OUT)
	cp -r build/eco1/src $(UNUSED_STATE_MUTANT_OUT)/src
	sed -i 's/wire counting = (state != STATE_IDLE) & /wire counting = (state == STATE_IDLE) \& /' \
		$(UNUSED_STATE_MUTANT_OUT)/src/rtl/fde_cascade.v
	grep -q 'wire counting = (state == STATE_IDLE)' $(UNUSED_STATE_MUTANT_OUT)/src/rtl/fde_cascade.v
	$(UNUSED_STATE_RUN) --source rtl --filelist $(UNUSED_STATE_MUTANT_OUT)/src/rtl/fde.f --expect pass \
		--bench $(UNUSED_STATE_MUTANT_OUT)/src/tb/fde_tb.sv --cases $(UNUSED_STATE_CASES) --out $(UNUSED_STATE_MUTANT_OUT)/run \
		--only cascade_outstanding_lowest_mid_frame cascade_levels_done_highest_mid_frame \
		> $(UNUSED_STATE_MUTANT_OUT)/run.log 2>&1; status=$$?; tail -3 $(UNUSED_STATE_MUTANT_OUT)/run.log; \
	if [ $$status -eq 1 ] && grep -q "unused-state: 0 of 8 cases pass" $(UNUSED_STATE_MUTANT_OUT)/run.log; then \
		echo "unused-state-mutant: PASS, mutant 110 caught by 8 of 8 cases"; \
	else \
		echo "unused-state-mutant: FAIL, exit status $$status"; exit 1; \
	fi
