# Full sign-off run and the project's own layout checks

PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-full
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
OWN_OUT := build/own
FINAL_RESULTS := build/flow/results/ihp-sg13g2/fde/base

.PHONY: signoff scan-shift clock-tree power-grid-em topmetal2

# Build to GDS, run the sign-off command, then every own check
# Each step runs whatever the earlier ones gave, so that one run shows every failure. The target fails if any did.
signoff:
	$(MAKE) final
	$(MAKE) views
	mkdir -p $(OWN_OUT)
	status=0; failed=""; \
	step() { \
		name=$$1; shift; \
		echo "signoff.mk: running $$name"; \
		if "$$@"; then echo "signoff.mk: $$name passed"; else echo "signoff.mk: $$name FAILED"; status=1; failed="$$failed $$name"; fi; \
	}; \
	step signoff $(SIGNOFF) run signoff/fde.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	step scan-shift $(MAKE) --no-print-directory scan-shift; \
	step clock-tree $(MAKE) --no-print-directory clock-tree; \
	step port-timing $(MAKE) --no-print-directory port-timing PORT_ODB=$(FINAL_RESULTS)/6_final.odb \
		PORT_SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef PORT_FAST_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef; \
	step loop-slack $(MAKE) --no-print-directory loop-slack LOOP_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef; \
	step power-grid-em $(MAKE) --no-print-directory power-grid-em; \
	step topmetal2 $(MAKE) --no-print-directory topmetal2; \
	step antenna-strict $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(CURDIR)/$(FINAL_RESULTS)/6_final.gds; \
	step check-floorplan env CHECK_ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -threads 8 -exit scripts/check_floorplan.tcl; \
	step xcheck scripts/xcheck.sh --out $(OWN_OUT)/xcheck; \
	step fault tests/fault/run.sh --out $(OWN_OUT)/fault; \
	step netlist-fault $(MAKE) --no-print-directory netlist-fault FAULT_NETLIST=$(FINAL_RESULTS)/1_2_yosys.v; \
	step frame-rate $(MAKE) --no-print-directory frame-rate; \
	if [ $$status -ne 0 ]; then echo "signoff.mk: FAIL:$$failed"; else echo "signoff.mk: PASS"; fi; \
	exit $$status

# Own checks, each on the final layout
scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL_RESULTS)/6_final.odb --out $(OWN_OUT)/scan

clock-tree:
	$(PYTHON) scripts/clock_tree.py --odb $(FINAL_RESULTS)/6_final.odb --signoff-out $(SIGNOFF_OUT) --out $(OWN_OUT)/clock_tree

power-grid-em:
	$(PYTHON) scripts/power_grid_em.py --odb $(FINAL_RESULTS)/6_final.odb --ir $(SIGNOFF_OUT)/ir --out $(OWN_OUT)/power_grid_em

topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py --gds $(FINAL_RESULTS)/6_final.gds
