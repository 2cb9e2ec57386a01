# Functional ECO 1 on the release 1.0 layout

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fde/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/fde/eco1
ECO1_BASE = $(FLOW_WORK)/results/ihp-sg13g2/fde/base
ECO1_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_VERILOG_FILES = $(addprefix $(FDE_ROOT)/$(ECO1_SRC)/,$(ECO1_DESIGN_FILES))

.PHONY: eco1-src eco1-synth eco1-plan eco1 eco1-bench

# Copy the sources and apply the patches
# The copy is made again whenever a patch or a source changes, so that it never mixes two versions. The copy keeps
# its own design.json, so that its scripts run from it as from the repository, and sign-off reads a second one
# whose paths start at the repository.
ECO1_SOURCES := design.json $(shell find rtl tb tests model scripts -type f 2>/dev/null)
$(ECO1_SRC)/.applied: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1/eco1.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb tests model scripts $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json; \
		design = json.load(open("design.json")); \
		prefix = "$(ECO1_SRC)/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
		json.dump(design, open("$(ECO1_DIR)/design.json", "w"), indent=2)'
	touch $@

eco1-src: $(ECO1_SRC)/.applied

# Synthesize the patched RTL
# The same flow settings as release 1.0, in a variant of its own.
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=eco1 FDE_VERILOG_FILES="$(ECO1_VERILOG_FILES)"

# Read a netlist into JSON for the plan
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_SRAM_LIBERTY = $(foreach size,256x16 512x64 64x64,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
eco1_json = yosys -q -p "$(foreach lib,$(ECO1_LIBERTY) $(ECO1_SRAM_LIBERTY),read_liberty -lib $(lib);) \
	read_verilog $(1); write_json $(2)"

$(ECO1_DIR)/base.json: $(ECO1_BASE)/1_2_yosys.v
	mkdir -p $(ECO1_DIR)
	$(call eco1_json,$<,$@)

$(ECO1_DIR)/patch.json: $(ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO1_DIR)
	$(call eco1_json,$<,$@)

# Plan the edits
# The plan compares the two synthesized netlists and names the layout's nets that the new logic connects to.
$(ECO1_DIR)/edits.tcl: $(ECO1_DIR)/base.json $(ECO1_DIR)/patch.json $(ECO1_BASE)/6_final.v eco/eco1/plan.py \
		eco/eco1/cones.py
	python3 eco/eco1/plan.py --old $(ECO1_DIR)/base.json --new $(ECO1_DIR)/patch.json \
		--layout $(ECO1_BASE)/6_final.v --liberty $(ECO1_LIBERTY) --tcl $@.new --report $(ECO1_DIR)/plan.json \
		| tee $(ECO1_DIR)/plan.log
	mv $@.new $@

eco1-plan: final
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory $(ECO1_DIR)/edits.tcl

# Apply the patch to the routed layout
# The stage is run again when the plan, the script or the start layout changed. The final report and the GDS
# merge are the flow's own steps, run in the ECO's variant.
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1
ECO1_INPUTS = $(ECO1_DIR)/edits.tcl eco/eco1/eco1.tcl eco/eco1/loop_fix.tcl $(ECO1_BASE)/finish.stamp
eco1: eco1-plan
	@hash=$$(cat $(ECO1_INPUTS) | sha1sum | cut -c1-40); \
	if [ -f $(ECO1_RESULTS)/eco1.stamp ] && [ -f $(ECO1_RESULTS)/6_final.gds ] \
			&& [ "$$(cat $(ECO1_RESULTS)/eco1.stamp)" = "$$hash" ]; then \
		echo "eco1: up to date"; \
	else \
		echo "eco1: applying the patch to $(ECO1_BASE)/6_final.odb"; \
		rm -f $(ECO1_RESULTS)/eco1.stamp $(ECO1_RESULTS)/6_*; \
		cp $(ECO1_BASE)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb && \
		cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc && \
		$(ECO1_ORFS) run RUN_SCRIPT=$(FDE_ROOT)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
			ECO1_EDITS=$(FDE_ROOT)/$(ECO1_DIR)/edits.tcl && \
		cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc && \
		cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_final.sdc && \
		$(ECO1_ORFS) do-6_report do-gds CORNERS="slow typ fast" && \
		echo $$hash > $(ECO1_RESULTS)/eco1.stamp || exit 1; \
	fi
	@grep "^summary" $(FLOW_WORK)/reports/ihp-sg13g2/fde/eco1/eco1_record.txt

# Bench of the patched RTL
eco1-bench: eco1-src
	$(SIGNOFF) run signoff/fde-eco1.toml --only lock,design,bench --out build/signoff-eco1-bench
include eco/eco1/unused_state/unused_state.mk

# Unused phase codes on release 1.1: the patched RTL, its synthesized netlist and the ECO's final netlist
.PHONY: unused-state-all
unused-state-all: eco1-src
	$(MAKE) --no-print-directory unused-state UNUSED_STATE_SOURCE=rtl UNUSED_STATE_FILELIST=$(ECO1_SRC)/rtl/fde.f \
		UNUSED_STATE_BENCH=$(ECO1_SRC)/tb/fde_tb.sv UNUSED_STATE_OUT=build/unused-state/rtl-1.1
	$(MAKE) --no-print-directory unused-state UNUSED_STATE_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v \
		UNUSED_STATE_BENCH=$(ECO1_SRC)/tb/fde_tb.sv UNUSED_STATE_OUT=build/unused-state/synth-1.1
	$(MAKE) --no-print-directory unused-state UNUSED_STATE_NETLIST=$(ECO1_RESULTS)/6_final.v \
		UNUSED_STATE_BENCH=$(ECO1_SRC)/tb/fde_tb.sv UNUSED_STATE_OUT=build/unused-state/final-1.1

# Controller unit benches and scenario coverage of the patched copy
.PHONY: eco1-scenario
eco1-scenario: eco1-src
	cd $(ECO1_SRC) && $(MAKE) --no-print-directory -f tests/tests.mk scenario PYTHON=$(PYTHON) SHELL=/bin/bash
