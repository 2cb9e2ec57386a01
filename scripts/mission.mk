# Mission figures of the final layout

MISSION_OUT := build/mission
MISSION_RUN ?= signoff-3
MISSION_SIGNOFF ?= build/signoff-full

.PHONY: mission

# Rerun the loop slack, the frame and the scenario bench, then print the tables
# The loop slack's log and report are sent to build/mission, so that the flow's folders stay as sign-off left them.
mission:
	rm -rf $(MISSION_OUT)/loop_slack $(MISSION_OUT)/frame_rate $(MISSION_OUT)/scenario
	mkdir -p $(MISSION_OUT)

	@echo "mission: scoring loop slack on $(MISSION_SIGNOFF)'s slow-corner SPEF"
	$(MAKE) --no-print-directory loop-slack NUM_CORES=4 \
		LOOP_SPEF=$(CURDIR)/$(MISSION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		FLOW_ARGS="LOG_DIR=$(CURDIR)/$(MISSION_OUT)/loop_slack REPORTS_DIR=$(CURDIR)/$(MISSION_OUT)/loop_slack" \
		> $(MISSION_OUT)/loop_slack.log 2>&1; \
		status=$$?; grep -E "^fde loop|Error" $(MISSION_OUT)/loop_slack.log; exit $$status

	@echo "mission: full QVGA pyramid"
	set -o pipefail; PYTHON=$(PYTHON) scripts/frame_rate.sh --out $(MISSION_OUT)/frame_rate --fps $(FRAME_RATE_FPS) \
		| tee $(MISSION_OUT)/frame_rate.log

	@echo "mission: cascade scenario coverage"
	$(MAKE) --no-print-directory scenario SCENARIO_DIR=$(MISSION_OUT)/scenario

	@echo "mission: figures of run $(MISSION_RUN)"
	set -o pipefail; $(PYTHON) scripts/mission_figures.py --run $(MISSION_RUN) --signoff $(MISSION_SIGNOFF) \
		--loop-log $(MISSION_OUT)/loop_slack/6_loop_slack.log --frame-rate $(MISSION_OUT)/frame_rate \
		--scenario $(MISSION_OUT)/scenario | tee $(MISSION_OUT)/figures.txt
