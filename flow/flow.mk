# Physical flow for fde

FDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LANES ?= 14
FLOW_VARIANT ?= base
FLOW_WORK = $(FDE_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fde/$(FLOW_VARIANT)

# Source files from design.json, else every file in rtl/
FDE_VERILOG_FILES ?= $(abspath $(if $(wildcard $(FDE_ROOT)/design.json),\
	$(addprefix $(FDE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FDE_ROOT)/design.json"))["files"]))')),\
	$(wildcard $(FDE_ROOT)/rtl/*.v)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FDE_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	FDE_ROOT=$(FDE_ROOT) LANES=$(LANES) FDE_VERILOG_FILES="$(FDE_VERILOG_FILES)" $(FLOW_ARGS)

.PHONY: synth floorplan place cts route gds layout final flow-ci clock-report loop-slack

# Stage inputs
# A stage is run again only when the content of its inputs or of the stage before it changed. Its stamp holds
# the SHA-1 of both.
FLOW_DIR = $(FDE_ROOT)/flow
STAGE_INPUTS_synth = $(FDE_VERILOG_FILES) $(FDE_ROOT)/design.json $(wildcard $(FDE_ROOT)/constraints/*.sdc) \
	$(FLOW_DIR)/config.mk
STAGE_INPUTS_floorplan = $(addprefix $(FLOW_DIR)/,setup.tcl floorplan.tcl scan.tcl macros.tcl tapcell.tcl pdn.tcl \
	tracks.tcl fastroute.tcl)
STAGE_INPUTS_place = $(addprefix $(FLOW_DIR)/,stitch.tcl spares.tcl pins.tcl pins_1.1.tsv parasitics.mk setrc.tcl)
STAGE_INPUTS_cts = $(addprefix $(FLOW_DIR)/,layout.mk clock_report.tcl cts.tcl)
STAGE_INPUTS_route = $(addprefix $(FLOW_DIR)/,route.tcl)
STAGE_INPUTS_finish = $(addprefix $(FLOW_DIR)/,eco.tcl extract.tcl spef_opens.py final_timing.tcl clock_report.tcl finish.mk)
STAGE_OUTPUT_synth = 1_synth.odb
STAGE_OUTPUT_floorplan = 2_floorplan.odb
STAGE_OUTPUT_place = 3_place.odb
STAGE_OUTPUT_cts = 4_cts.odb
STAGE_OUTPUT_route = 5_route.odb
STAGE_OUTPUT_finish = 6_final.gds
STAGE_RUN_synth = synth
STAGE_RUN_floorplan = do-floorplan
STAGE_RUN_place = do-place
STAGE_RUN_cts = do-cts
STAGE_RUN_route = do-route
STAGE_RUN_finish = do-finish do-gds CORNERS="slow typ fast"

# Run a stage whose inputs changed
# Arguments: the stage and the stage before it.
define run_stage
	@for input in $(STAGE_INPUTS_$(1)); do \
		test -f $$input || { echo "fde flow: $(1) misses its input $$input"; exit 1; }; \
	done; \
	hash=$$( { cat $(FLOW_RESULTS)/$(2).stamp 2>/dev/null; echo "LANES=$(LANES) $(FLOW_ARGS)"; \
		cat $(STAGE_INPUTS_$(1)) /dev/null; } | sha1sum | cut -c1-40); \
	stamp=$(FLOW_RESULTS)/$(1).stamp; \
	if [ -f $$stamp ] && [ -f $(FLOW_RESULTS)/$(STAGE_OUTPUT_$(1)) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "fde flow: $(1) is up to date"; \
	else \
		echo "fde flow: running $(1)"; \
		rm -f $$stamp; \
		$(ORFS) clean_$(1) || exit 1; \
		$(ORFS) $(STAGE_RUN_$(1)) || exit 1; \
		$(STAGE_AFTER_$(1)) \
		echo $$hash > $$stamp; \
	fi
endef

# Placed timing report of the main run
STAGE_AFTER_place = $(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=3_report || exit 1;

synth:
	$(call run_stage,synth,)

floorplan: synth
	$(call run_stage,floorplan,synth)

place: floorplan
	$(call run_stage,place,floorplan)

cts: place
	$(call run_stage,cts,place)

route: cts power-gate
	$(call run_stage,route,cts)

gds: route
	$(call run_stage,finish,route)

layout: gds

# Clock insertion delay and skew on the final database
clock-report:
	$(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/clock_final.tcl RUN_LOG_NAME_STEM=6_clock

# Slack of the scoring loop on the final database, with sign-off's slow-corner parasitics of it
LOOP_SPEF ?= $(FDE_ROOT)/build/signoff-full/parasitics/slow_1p08V_125C.spef
loop-slack:
	$(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/loop_slack.tcl RUN_LOG_NAME_STEM=6_loop_slack LOOP_SPEF=$(LOOP_SPEF)

# Continuous integration
# Synthesis to placement, then the gate on the global placement, and the early sign-off and the floorplan check
# on the legalized one. All three run, and any failure fails the target.
flow-ci: FLOW_VARIANT = ci
flow-ci: STAGE_AFTER_place =
flow-ci: place
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/gate.tcl RUN_LOG_NAME_STEM=3_gate || status=1; \
	signoff run signoff/fde.toml --early $(FLOW_RESULTS)/3_place.odb || status=1; \
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -threads 8 -exit \
		$(FDE_ROOT)/scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Cell views for the pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach size,256x16 512x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

# Final layout
# The finish stage runs the sizing ECO (flow/eco.tcl) on the routed database after the density fill step, then
# the final report and the GDS merge, all in the same variant. It times three corners, since sign-off limits
# the clock slew at the typical one.
.PHONY: final
final: gds
