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

.PHONY: synth floorplan place flow-ci placed-picture

# Rerun a stage whose scripts or constraints changed
FLOW_SOURCES = $(FDE_ROOT)/flow $(FDE_ROOT)/constraints
stale = [ -n "$$(find $(FLOW_SOURCES) -newer $(FLOW_RESULTS)/$(1) 2>/dev/null)" ]

synth:
	$(ORFS) synth

floorplan: synth
	if $(call stale,2_1_floorplan.odb); then $(ORFS) clean_floorplan; fi
	$(ORFS) floorplan

place: floorplan
	if $(call stale,3_1_place_gp_skip_io.odb); then $(ORFS) clean_place; fi
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=3_report

# Continuous integration
# Synthesis to placement, then the gate on the global placement, and the early sign-off and the floorplan check
# on the legalized one. All three run, and any failure fails the target.
flow-ci: FLOW_VARIANT = ci
flow-ci:
	$(ORFS) synth
	if $(call stale,2_1_floorplan.odb); then $(ORFS) clean_floorplan clean_place; fi
	$(ORFS) place
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/gate.tcl RUN_LOG_NAME_STEM=3_gate || status=1; \
	signoff run signoff/fde.toml --early $(FLOW_RESULTS)/3_place.odb || status=1; \
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -threads 8 -exit \
		$(FDE_ROOT)/scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Picture of the placed layout for the documents
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach size,256x16 512x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

placed-picture:
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def" | openroad -no_init -exit
	klayout -zz -r $(FDE_ROOT)/flow/picture.py -rd design=$(FLOW_RESULTS)/3_place.def -rd lefs="$(PICTURE_LEFS)" \
		-rd out=$(FDE_ROOT)/doc/placed.png

