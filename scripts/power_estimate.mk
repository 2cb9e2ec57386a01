# Early power estimate on the workload

ESTIMATE_ODB ?= build/flow/results/ihp-sg13g2/fde/base/4_cts.odb
ESTIMATE_OUT ?= build/power-estimate/$(basename $(notdir $(ESTIMATE_ODB)))
ESTIMATE_MAX_MW ?=

.PHONY: power-estimate

power-estimate:
	$(PYTHON) scripts/power_estimate.py --odb $(ESTIMATE_ODB) --out $(ESTIMATE_OUT) \
		$(if $(ESTIMATE_MAX_MW),--max-mw $(ESTIMATE_MAX_MW))

# Judge the clock tree database before detailed routing
# The flow routes only when the estimate after the tree is under the goal. The estimate of the placed database, whose
# clock is still ideal, is printed beside it. Each is made again only when its database's content changed.
POWER_GOAL_MW := 47.0
POWER_GATE_DIR = build/power-estimate/$(FLOW_VARIANT)
.PHONY: power-gate

power-gate:
	@for stage in 3_place 4_cts; do \
		odb=$(FLOW_RESULTS)/$$stage.odb; out=$(POWER_GATE_DIR)/$$stage; \
		test -f $$odb || { echo "power-gate: no $$odb"; exit 1; }; \
		hash=$$(sha1sum < $$odb | cut -c1-40); \
		if [ "$$(cat $$out.sha1 2>/dev/null)" != "$$hash" ] || [ ! -f $$out/summary.json ]; then \
			rm -f $$out.sha1; \
			limit=$$([ $$stage = 4_cts ] && echo ESTIMATE_MAX_MW=$(POWER_GOAL_MW)); \
			$(MAKE) --no-print-directory power-estimate ESTIMATE_ODB=$$odb ESTIMATE_OUT=$$out $$limit || exit 1; \
			echo $$hash > $$out.sha1; \
		fi; \
		$(PYTHON) -c "import json,sys; g=json.load(open(sys.argv[1]))['groups_mw']; \
			print('power-gate: %s %.2f mW (clock %.2f, sequential %.2f, combinational %.2f, macro %.2f)' % \
			(sys.argv[2], g['total'], g['clock'], g['sequential'], g['combinational'], g['macro']))" $$out/summary.json $$stage; \
	done
	@$(PYTHON) -c "import json,sys; t=json.load(open(sys.argv[1]))['groups_mw']['total']; \
		sys.exit(0 if t <= $(POWER_GOAL_MW) else 1)" $(POWER_GATE_DIR)/4_cts/summary.json \
		|| { echo "power-gate: FAIL, the estimate after the tree is above $(POWER_GOAL_MW) mW"; exit 1; }
	@echo "power-gate: PASS, the estimate after the tree is under $(POWER_GOAL_MW) mW"
