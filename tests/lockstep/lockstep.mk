# Lockstep of the head's RTL against release 1.1

LOCKSTEP_RUN := $(PYTHON) tests/lockstep/lockstep.py
LOCKSTEP_OUT ?= build/lockstep

.PHONY: lockstep lockstep-runs lockstep-self-test

lockstep: lockstep-runs lockstep-self-test

# Run every bench entry of design.json and the extra seeds with both copies in lockstep
lockstep-runs:
	$(LOCKSTEP_RUN) --out $(LOCKSTEP_OUT)/runs

# Plant two faults in copies of the head's RTL, and require that the lockstep stops on a mismatch
# The bench passes every one of its runs with the masked box data, so only the lockstep can catch that one.
lockstep-self-test:
	$(LOCKSTEP_RUN) --out $(LOCKSTEP_OUT)/threshold_gate_closed --plant tests/lockstep/threshold_gate_closed.patch \
		--runs "+test=config"
	$(LOCKSTEP_RUN) --out $(LOCKSTEP_OUT)/data_masked --plant tests/lockstep/data_masked.patch \
		--runs "+test=workload"
	@echo "lockstep-self-test: PASS, both planted faults stop the lockstep"
