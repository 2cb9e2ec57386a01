# Power analysis of the released layout

RTL_ACTIVITY_OUT ?= build/rtl-activity
RTL_ACTIVITY_RUN ?= +test=workload
RTL_ACTIVITY_DESIGN ?= design.json

.PHONY: rtl-activity

rtl-activity:
	$(PYTHON) scripts/rtl_activity.py --design $(RTL_ACTIVITY_DESIGN) --out $(RTL_ACTIVITY_OUT) --plusargs "$(RTL_ACTIVITY_RUN)"

# Sign-off's power run of the 1.1 reference layout
# It runs in the reference worktree on that commit's own configuration, and only the power group.
REFERENCE_POWER_OUT := build/signoff-power
.PHONY: reference-power
reference-power: reference
	cd $(REFERENCE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
		$(SIGNOFF) run signoff/fde-eco1.toml --only power --out $(REFERENCE_POWER_OUT) -j 4

# Tables of runs/power-1.rst from the 1.1 sign-off run and the RTL run
# Run release-1.1-4's own sign-off folder gives the same figures, since the reference build equals its layout.
POWER_SIGNOFF ?= $(REFERENCE_DIR)/$(REFERENCE_POWER_OUT)
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_ODB ?= $(CURDIR)/$(REFERENCE_ODB)
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_RUN ?= release-1.1-4
POWER_OUT ?= build/power-1

.PHONY: power-1 power-1-check

# The RTL run of release 1.1 takes 1.1's RTL from its commit (make same-function's copy)
POWER_RTL_ACTIVITY ?= build/rtl-activity-1.1
$(POWER_RTL_ACTIVITY)/registers.tsv: $(SAME_DIR)/design.json
	$(MAKE) rtl-activity RTL_ACTIVITY_DESIGN=$(SAME_DIR)/design.json RTL_ACTIVITY_OUT=$(POWER_RTL_ACTIVITY)

POWER_ARGS = --instances $(POWER_INSTANCES) --activity $(POWER_ACTIVITY) --report $(POWER_REPORT) \
    --odb $(POWER_ODB) --liberty $(POWER_LIBERTY) --rtl-activity $(POWER_RTL_ACTIVITY) --run $(POWER_RUN) \
    --out $(POWER_OUT)

power-1: $(POWER_RTL_ACTIVITY)/registers.tsv
	$(PYTHON) scripts/power_analysis.py $(POWER_ARGS)

# Check that the record holds the tables as generated
power-1-check: $(POWER_RTL_ACTIVITY)/registers.tsv
	$(PYTHON) scripts/power_analysis.py $(POWER_ARGS) --record runs/power-1.rst

# Spare cell table of doc/integration.rst
SPARE_ODB ?= build/flow/results/ihp-sg13g2/fde/base/6_final.odb
SPARE_OUT ?= build/spares.rst
.PHONY: spare-table
spare-table:
	SPARE_ODB=$(SPARE_ODB) SPARE_OUT=$(SPARE_OUT) openroad -no_init -threads 4 -exit scripts/spare_table.tcl

# The same tables for release 2.0, from the head's sign-off run and RTL
# They give the share of flop cycles gated off and the tree by level in the release record.
POWER_2_OUT ?= build/power-2.0
POWER_2_RTL_ACTIVITY ?= build/rtl-activity-2.0
POWER_2_RUN ?= release-2.0
.PHONY: power-2.0
$(POWER_2_RTL_ACTIVITY)/registers.tsv: design.json
	$(MAKE) rtl-activity RTL_ACTIVITY_OUT=$(POWER_2_RTL_ACTIVITY)

power-2.0: $(POWER_2_RTL_ACTIVITY)/registers.tsv
	$(PYTHON) scripts/power_analysis.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
		--activity $(SIGNOFF_OUT)/activity/activity.tcl --report $(SIGNOFF_OUT)/report.json \
		--odb $(abspath $(FINAL_RESULTS)/6_final.odb) --liberty $(POWER_LIBERTY) \
		--rtl-activity $(POWER_2_RTL_ACTIVITY) --run $(POWER_2_RUN) --out $(POWER_2_OUT)
