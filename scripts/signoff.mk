# Full sign-off run and the project's own layout checks

PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# Layout under check
LAYOUT ?= base
SIGNOFF_CONFIG := signoff/fde.toml
SIGNOFF_OUT := build/signoff-full
OWN_OUT := build/own
FINAL_RESULTS = build/flow/results/ihp-sg13g2/fde/$(LAYOUT)

.PHONY: signoff signoff-layout scan-shift clock-tree power-grid-em topmetal2 reset-assertion

# Build the 1.1 reference, the 2.1 layout and its views, then sign 2.1 off
# The reference layout is release 1.1's final database, which sign-off's frozen check compares 2.1 with. The
# unused-state runs and the lockstep runs against 1.1 follow the layout's checks, and the target fails if any step
# did.
SIGNOFF_JOBS ?= 12
signoff:
	mkdir -p build/signoff-logs
	@# Build 1.1's layout beside 2.1's, since neither reads the other and each flow keeps its own thread count
	echo "signoff.mk: building the 1.1 reference in the background (build/signoff-logs/reference.log)"; \
	$(MAKE) --no-print-directory reference > build/signoff-logs/reference.log 2>&1 & reference=$$!; \
	$(MAKE) final; final=$$?; \
	wait $$reference; status=$$?; \
	tail -n 3 build/signoff-logs/reference.log; \
	if [ $$status -ne 0 ]; then echo "signoff.mk: the 1.1 reference FAILED"; exit 1; fi; \
	exit $$final
	$(MAKE) views
	status=0; failed=""; \
	echo "signoff.mk: signing off release 2.1 (base)"; \
	$(MAKE) --no-print-directory signoff-layout || { status=1; failed="$$failed release-2.1"; }; \
	for check in unused-state lockstep unit-lockstep; do \
		echo "signoff.mk: running $$check"; \
		if $(MAKE) --no-print-directory $$check; then echo "signoff.mk: $$check passed"; \
		else echo "signoff.mk: $$check FAILED"; status=1; failed="$$failed $$check"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff.mk: FAIL:$$failed"; else echo "signoff.mk: PASS"; fi; \
	exit $$status

# Sign off one layout: the sign-off command, then every own check on it
# Sign-off runs without this make's variables, because its planted faults run make in copies of the project, where
# an inherited variable would send their checks to the undamaged layout.
signoff-layout:
	mkdir -p $(OWN_OUT)
	status=0; failed=""; \
	step() { \
		name=$$1; shift; \
		echo "signoff.mk: $(LAYOUT): running $$name"; \
		if "$$@"; then echo "signoff.mk: $(LAYOUT): $$name passed"; else echo "signoff.mk: $(LAYOUT): $$name FAILED"; status=1; failed="$$failed $$name"; fi; \
	}; \
	step signoff env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u LAYOUT \
		$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	step scan-shift $(MAKE) --no-print-directory scan-shift LAYOUT=$(LAYOUT); \
	step clock-tree $(MAKE) --no-print-directory clock-tree LAYOUT=$(LAYOUT); \
	step port-timing $(MAKE) --no-print-directory port-timing PORT_ODB=$(FINAL_RESULTS)/6_final.odb \
		PORT_SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef PORT_FAST_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
		PORT_OUT=$(OWN_OUT)/port_timing; \
	step reset-assertion $(MAKE) --no-print-directory reset-assertion RESET_ODB=$(FINAL_RESULTS)/6_final.odb \
		RESET_SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef RESET_FAST_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
		RESET_OUT=$(OWN_OUT)/reset_assertion; \
	step reset-assertion-judge tests/reset_assertion/sram_hold.sh $(CURDIR)/$(OWN_OUT)/reset_assertion; \
	step loop-slack $(MAKE) --no-print-directory loop-slack FLOW_VARIANT=$(LAYOUT) \
		LOOP_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef; \
	step power-grid-em $(MAKE) --no-print-directory power-grid-em LAYOUT=$(LAYOUT); \
	step topmetal2 $(MAKE) --no-print-directory topmetal2 LAYOUT=$(LAYOUT); \
	step antenna-strict $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(CURDIR)/$(FINAL_RESULTS)/6_final.gds \
		ANTENNA_DIR=$(CURDIR)/$(OWN_OUT)/antenna; \
	step check-floorplan env CHECK_ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -threads 8 -exit scripts/check_floorplan.tcl; \
	step xcheck scripts/xcheck.sh --out $(CURDIR)/$(OWN_OUT)/xcheck; \
	step fault tests/fault/run.sh --out $(CURDIR)/$(OWN_OUT)/fault; \
	step netlist-fault $(PYTHON) tests/netlist/netlist_fault.py --netlist $(FINAL_RESULTS)/1_2_yosys.v \
		--out $(CURDIR)/$(OWN_OUT)/netlist-fault; \
	step frame-rate env PYTHON=$(PYTHON) scripts/frame_rate.sh --out $(CURDIR)/$(OWN_OUT)/frame_rate \
		--fps $(FRAME_RATE_FPS); \
	if [ $$status -ne 0 ]; then echo "signoff.mk: $(LAYOUT): FAIL:$$failed"; else echo "signoff.mk: $(LAYOUT): PASS"; fi; \
	exit $$status

# Own checks, each on the final layout
scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL_RESULTS)/6_final.odb --out $(OWN_OUT)/scan

clock-tree:
	$(PYTHON) scripts/clock_tree.py --odb $(FINAL_RESULTS)/6_final.odb --signoff-out $(SIGNOFF_OUT) --out $(OWN_OUT)/clock_tree

# Reset assertion through the clear arcs, on sign-off's parasitics
RESET_ODB ?= $(FINAL_RESULTS)/6_final.odb
RESET_SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
RESET_FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
RESET_OUT ?= $(OWN_OUT)/reset_assertion

# The neighbours' clock at each corner, early and late, in ns
RESET_SLOW_LATENCY ?= 1.35 2.7
RESET_FAST_LATENCY ?= 0.59 1.23

# Output budgets in place of the limits' (GROUP OUT_MIN OUT_MAX ...), empty for the limits'
RESET_BUDGETS ?=

reset-assertion:
	$(PYTHON) scripts/reset_assertion.py --odb $(RESET_ODB) --slow-spef $(RESET_SLOW_SPEF) --fast-spef $(RESET_FAST_SPEF) \
		--slow-latency "$(RESET_SLOW_LATENCY)" --fast-latency "$(RESET_FAST_LATENCY)" --budgets "$(RESET_BUDGETS)" \
		--out $(RESET_OUT)

power-grid-em:
	$(PYTHON) scripts/power_grid_em.py --odb $(FINAL_RESULTS)/6_final.odb --ir $(SIGNOFF_OUT)/ir --out $(OWN_OUT)/power_grid_em

topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py --gds $(FINAL_RESULTS)/6_final.gds
