# Early power estimate on the workload

ESTIMATE_ODB ?= build/flow/results/ihp-sg13g2/fde/base/4_cts.odb
ESTIMATE_OUT ?= build/power-estimate/$(basename $(notdir $(ESTIMATE_ODB)))
ESTIMATE_MAX_MW ?=

.PHONY: power-estimate

power-estimate:
	$(PYTHON) scripts/power_estimate.py --odb $(ESTIMATE_ODB) --out $(ESTIMATE_OUT) \
		$(if $(ESTIMATE_MAX_MW),--max-mw $(ESTIMATE_MAX_MW))
