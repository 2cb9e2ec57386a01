# Unused codes of the state registers and counts on the head's RTL and netlists

UNUSED_STATE_HEAD_RUN := $(PYTHON) tests/unused_state/unused_state.py
UNUSED_STATE_SYNTH_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v
UNUSED_STATE_FINAL_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/6_final.v
UNUSED_STATE_HEAD_OUT ?= build/unused-state

.PHONY: unused-state-rtl unused-state-synth unused-state-final unused-state-self-test

# Run every case on the RTL of rtl/fde.f
unused-state-rtl:
	$(UNUSED_STATE_HEAD_RUN) --source rtl --filelist rtl/fde.f --out $(UNUSED_STATE_HEAD_OUT)/rtl

# Run every case on the synthesized and on the final netlist, which must exist
unused-state-synth:
	@test -f $(UNUSED_STATE_SYNTH_NETLIST) || \
		{ echo "unused-state-synth: no netlist $(UNUSED_STATE_SYNTH_NETLIST)"; echo "unused-state-synth: FAIL"; exit 1; }
	$(UNUSED_STATE_HEAD_RUN) --source netlist --netlist $(UNUSED_STATE_SYNTH_NETLIST) --out $(UNUSED_STATE_HEAD_OUT)/synth

unused-state-final:
	@test -f $(UNUSED_STATE_FINAL_NETLIST) || \
		{ echo "unused-state-final: no netlist $(UNUSED_STATE_FINAL_NETLIST)"; echo "unused-state-final: FAIL"; exit 1; }
	$(UNUSED_STATE_HEAD_RUN) --source netlist --netlist $(UNUSED_STATE_FINAL_NETLIST) --out $(UNUSED_STATE_HEAD_OUT)/final

.PHONY: unused-state
unused-state: unused-state-rtl unused-state-synth unused-state-final

# Drop one register from a copy of the inventory, which must stop the run before its cases, then run the cascade's
# count cases on a copy of the RTL whose controller checks its counts only while idle, which every case must catch
UNUSED_STATE_SELF_OUT := $(UNUSED_STATE_HEAD_OUT)/self-test
unused-state-self-test:
	rm -rf $(UNUSED_STATE_SELF_OUT) && mkdir -p $(UNUSED_STATE_SELF_OUT)
	sed 's/ waiting_count//' tests/unused_state/inventory.txt > $(UNUSED_STATE_SELF_OUT)/inventory.txt
	! cmp -s tests/unused_state/inventory.txt $(UNUSED_STATE_SELF_OUT)/inventory.txt
	$(UNUSED_STATE_HEAD_RUN) --source rtl --filelist rtl/fde.f --inventory $(UNUSED_STATE_SELF_OUT)/inventory.txt \
		--out $(UNUSED_STATE_SELF_OUT)/inventory > $(UNUSED_STATE_SELF_OUT)/inventory.log 2>&1; status=$$?; \
		tail -2 $(UNUSED_STATE_SELF_OUT)/inventory.log; \
	if [ $$status -eq 2 ] && grep -q "missing from inventory.txt: u_box.waiting_count" $(UNUSED_STATE_SELF_OUT)/inventory.log; then \
		echo "unused-state-self-test: the inventory without u_box.waiting_count stops the run, as it must"; \
	else \
		echo "unused-state-self-test: FAIL, the damaged inventory gave exit status $$status"; exit 1; \
	fi
	mkdir -p $(UNUSED_STATE_SELF_OUT)/src && cp -r rtl $(UNUSED_STATE_SELF_OUT)/src/
	sed -i 's/wire counting = (state != STATE_IDLE) & /wire counting = (state == STATE_IDLE) \& /' \
		$(UNUSED_STATE_SELF_OUT)/src/rtl/fde_cascade.v
	grep -q 'wire counting = (state == STATE_IDLE)' $(UNUSED_STATE_SELF_OUT)/src/rtl/fde_cascade.v
	$(UNUSED_STATE_HEAD_RUN) --source rtl --filelist $(UNUSED_STATE_SELF_OUT)/src/rtl/fde.f --out $(UNUSED_STATE_SELF_OUT)/mutant \
		--only cascade_outstanding_lowest_mid_frame cascade_levels_done_highest_mid_frame \
		> $(UNUSED_STATE_SELF_OUT)/mutant.log 2>&1; status=$$?; tail -3 $(UNUSED_STATE_SELF_OUT)/mutant.log; \
	if [ $$status -eq 1 ] && grep -q "unused-state: 0 of 8 cases pass" $(UNUSED_STATE_SELF_OUT)/mutant.log; then \
		echo "unused-state-self-test: PASS, the damaged inventory stops the run and the mutant fails 8 of 8 cases"; \
	else \
		echo "unused-state-self-test: FAIL, the mutant gave exit status $$status"; exit 1; \
	fi
