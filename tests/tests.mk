# Cascade controller unit bench and scenario coverage

IVERILOG ?= iverilog
VVP ?= vvp
SCENARIO_DIR := build/scenario
SCENARIO_RTL := rtl/fde_cascade.v
SCENARIO_MISSES := tests/cascade/misses.txt

.PHONY: scenario

scenario:
	@rm -rf $(SCENARIO_DIR)
	@mkdir -p $(SCENARIO_DIR)

	@# Directed plan and unit bench
	@echo "scenario: writing the plan"
	$(PYTHON) tests/cascade/plan.py $(SCENARIO_DIR)/plan.svh
	@echo "scenario: running the unit bench"
	$(IVERILOG) -g2012 -I $(SCENARIO_DIR) -o $(SCENARIO_DIR)/cascade_tb.vvp tests/cascade/cascade_tb.sv $(SCENARIO_RTL)
	$(VVP) -n $(SCENARIO_DIR)/cascade_tb.vvp +trace=$(SCENARIO_DIR)/trace.txt > $(SCENARIO_DIR)/bench.log 2>&1; \
		echo "exit $$?" >> $(SCENARIO_DIR)/bench.log
	@grep -E "^(frame|level|NOTE|trace|BENCH)" $(SCENARIO_DIR)/bench.log
	$(PYTHON) tests/cascade/failures.py bench $(SCENARIO_DIR)/bench.log $(SCENARIO_MISSES)

	@# Scenario coverage of the trace
	@echo "scenario: checking the trace"
	$(PYTHON) tests/scenario_check.py $(SCENARIO_DIR)/trace.txt | tee $(SCENARIO_DIR)/check.log; \
		status=$${PIPESTATUS[0]}; echo "scenario: real trace exits $$status, expected 0"; test $$status -eq 0

	@# Checker self-tests
	@echo "scenario: checker self-tests"
	$(PYTHON) tests/cascade/mutate_trace.py drop $(SCENARIO_DIR)/trace.txt $(SCENARIO_DIR)/trace_drop.txt
	$(PYTHON) tests/scenario_check.py $(SCENARIO_DIR)/trace_drop.txt > $(SCENARIO_DIR)/check_drop.log; \
		status=$$?; echo "scenario: dropped occurrence exits $$status, expected 2"; test $$status -eq 2
	grep -x "RESULT GAP missing=reject_then_full_pass" $(SCENARIO_DIR)/check_drop.log
	$(PYTHON) tests/cascade/mutate_trace.py splice $(SCENARIO_DIR)/trace.txt $(SCENARIO_DIR)/trace_splice.txt
	$(PYTHON) tests/scenario_check.py $(SCENARIO_DIR)/trace_splice.txt > $(SCENARIO_DIR)/check_splice.log; \
		status=$$?; echo "scenario: cross-segment splice exits $$status, expected 2"; test $$status -eq 2
	grep "^SCENARIO reject_then_full_pass hits=0 across=1 " $(SCENARIO_DIR)/check_splice.log
	grep -x "RESULT GAP missing=reject_then_full_pass" $(SCENARIO_DIR)/check_splice.log
	$(PYTHON) tests/cascade/mutate_trace.py tamper $(SCENARIO_DIR)/trace.txt $(SCENARIO_DIR)/trace_tamper.txt
	$(PYTHON) tests/scenario_check.py $(SCENARIO_DIR)/trace_tamper.txt > $(SCENARIO_DIR)/check_tamper.log; \
		status=$$?; echo "scenario: tampered count exits $$status, expected 3"; test $$status -eq 3
	grep "^INTEGRITY FAIL field=transitions\." $(SCENARIO_DIR)/check_tamper.log

	@# Illegal state recovery, on the design and on a copy whose recovery a define breaks
	@echo "scenario: illegal state recovery"
	$(IVERILOG) -g2012 -o $(SCENARIO_DIR)/recovery.vvp tests/cascade/cascade_recovery_tb.sv $(SCENARIO_RTL)
	$(VVP) -n $(SCENARIO_DIR)/recovery.vvp > $(SCENARIO_DIR)/recovery.log 2>&1; \
		echo "exit $$?" >> $(SCENARIO_DIR)/recovery.log
	$(PYTHON) tests/cascade/break_recovery.py $(SCENARIO_RTL) $(SCENARIO_DIR)/fde_cascade_broken.v
	$(IVERILOG) -g2012 -DCASCADE_HOLD_ILLEGAL_STATE -o $(SCENARIO_DIR)/recovery_broken.vvp \
		tests/cascade/cascade_recovery_tb.sv $(SCENARIO_DIR)/fde_cascade_broken.v
	$(VVP) -n $(SCENARIO_DIR)/recovery_broken.vvp > $(SCENARIO_DIR)/recovery_broken.log 2>&1; \
		echo "exit $$?" >> $(SCENARIO_DIR)/recovery_broken.log
	$(IVERILOG) -g2012 -o $(SCENARIO_DIR)/recovery_inert.vvp \
		tests/cascade/cascade_recovery_tb.sv $(SCENARIO_DIR)/fde_cascade_broken.v
	$(VVP) -n $(SCENARIO_DIR)/recovery_inert.vvp > $(SCENARIO_DIR)/recovery_inert.log 2>&1; \
		echo "exit $$?" >> $(SCENARIO_DIR)/recovery_inert.log
	$(PYTHON) tests/cascade/failures.py recovery $(SCENARIO_DIR)/recovery.log $(SCENARIO_DIR)/recovery_broken.log \
		$(SCENARIO_DIR)/recovery_inert.log $(SCENARIO_MISSES)
	@echo "scenario: PASS"

# Cascade fault run of the top-level bench
# The run forces the cascade state register, which sign-off's bench may not do, so it is built here with the
# force compiled in.
.PHONY: fault

fault:
	tests/fault/run.sh --out build/fault

# Unit runs of release 2.0's gating against release 1.1
# The scaler's shadow runs and its register-by-register proof, the gradient's lockstep with its broken copies, and
# the top-level lockstep with the scoring datapath's registers and enable duties, each with its self-test.
.PHONY: unit-lockstep
unit-lockstep:
	tests/scaler/run.sh --out build/scaler-shadow
	tests/scaler/equiv.sh --out build/scaler-equiv
	tests/gradient/run.sh --out build/gradient
	tests/power/run.sh --out build/power
	tests/power/run.sh --self-test --out build/power-self-test
