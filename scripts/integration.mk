# Integration file list and tables

INTEGRATION_MK := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
INTEGRATION_OUT := build/integration
PYTHON ?= python3
FILELIST ?= rtl/fde.f
FILELIST_OUT ?= $(INTEGRATION_OUT)/filelist
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: filelist filelist-check integration-tables

# Check the list, then two damaged copies of it
# One copy leaves rtl/fde_nms.v out and the other names a file that does not exist, and each must fail.
filelist:
	@$(MAKE) --no-print-directory -f $(INTEGRATION_MK) filelist-check
	@mkdir -p $(INTEGRATION_OUT)
	@echo "filelist: self-test, a copy without rtl/fde_nms.v must fail in both tools"
	@grep -v '^rtl/fde_nms\.v$$' $(FILELIST) > $(INTEGRATION_OUT)/dropped.f
	@if $(MAKE) --no-print-directory -f $(INTEGRATION_MK) filelist-check FILELIST=$(INTEGRATION_OUT)/dropped.f \
		FILELIST_OUT=$(INTEGRATION_OUT)/dropped > $(INTEGRATION_OUT)/dropped.log 2>&1; then \
		echo "filelist: the copy without rtl/fde_nms.v passed"; echo "filelist: FAIL"; exit 1; fi
	@grep "error: Unknown module type: fde_nms" $(INTEGRATION_OUT)/dropped/icarus.log
	@grep "error: unknown module 'fde_nms'" $(INTEGRATION_OUT)/dropped/yosys.log
	@echo "filelist: self-test, a copy naming rtl/fde_nms_old.v must fail"
	@sed 's|^rtl/fde_nms\.v$$|rtl/fde_nms_old.v|' $(FILELIST) > $(INTEGRATION_OUT)/renamed.f
	@if $(MAKE) --no-print-directory -f $(INTEGRATION_MK) filelist-check FILELIST=$(INTEGRATION_OUT)/renamed.f \
		FILELIST_OUT=$(INTEGRATION_OUT)/renamed > $(INTEGRATION_OUT)/renamed.log 2>&1; then \
		echo "filelist: the copy naming rtl/fde_nms_old.v passed"; echo "filelist: FAIL"; exit 1; fi
	@grep "^filelist: missing rtl/fde_nms_old.v$$" $(INTEGRATION_OUT)/renamed.log
	@echo "filelist: PASS"

# Elaborate one list with Icarus and with Yosys
# Every step runs, so that one run shows every failure. The clock gate is a kit cell, which the list leaves to
# the user's cell library, so Icarus reads the kit's cell models as library files and Yosys reads the typical
# Liberty as black boxes.
filelist-check:
	@rm -rf $(FILELIST_OUT)
	@mkdir -p $(FILELIST_OUT)
	@echo "filelist: checking $(FILELIST)"
	@status=0; \
	if [ -z "$(PDK_ROOT)" ] || [ ! -f $(FILELIST) ]; then \
		echo "filelist: PDK_ROOT is unset or $(FILELIST) is missing"; echo "filelist: FAIL"; exit 1; fi; \
	\
	sed -e 's|//.*||' -e 's|$${PDK_ROOT}|$(PDK_ROOT)|g' $(FILELIST) | awk 'NF > 0 && $$1 !~ /^[+-]/ { print $$1 }' \
		> $(FILELIST_OUT)/sources.txt; \
	echo "filelist: $$(wc -l < $(FILELIST_OUT)/sources.txt) sources"; \
	while read -r source; do \
		if [ ! -f "$$source" ]; then echo "filelist: missing $$source"; status=1; fi; \
	done < $(FILELIST_OUT)/sources.txt; \
	\
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(FILELIST_OUT)/design.txt \
		|| status=1; \
	if grep '^rtl/' $(FILELIST_OUT)/sources.txt | cmp -s - $(FILELIST_OUT)/design.txt; then \
		echo "filelist: the rtl/ lines follow design.json"; \
	else \
		echo "filelist: the rtl/ lines differ from design.json's files"; status=1; fi; \
	\
	echo "filelist: elaborating with Icarus"; \
	if iverilog -g2012 -s fde -c $(FILELIST) -l $(CELL_VERILOG)/sg13g2_udp.v -l $(CELL_VERILOG)/sg13g2_stdcell.v \
		-o $(FILELIST_OUT)/fde.vvp > $(FILELIST_OUT)/icarus.log 2>&1; then \
		echo "filelist: Icarus elaborated fde"; \
	else \
		echo "filelist: Icarus failed, see $(FILELIST_OUT)/icarus.log"; status=1; fi; \
	skipped='sorry: ifnone with an edge-sensitive path'; \
	echo "filelist: $$(grep -c "$$skipped" $(FILELIST_OUT)/icarus.log) timing paths of the kit's cell models skipped"; \
	grep -v "$$skipped" $(FILELIST_OUT)/icarus.log | head -20; \
	\
	echo "filelist: elaborating with Yosys read_slang"; \
	if yosys -q -l $(FILELIST_OUT)/yosys.log -p "read_liberty -lib $(CELL_LIBERTY); \
		read_slang --top fde -f $(FILELIST); hierarchy -check -top fde; stat" > /dev/null 2>&1; then \
		echo "filelist: Yosys elaborated fde with$$(grep -E '^ +[0-9]+ +(RM_IHPSG13_|sg13g2_slgcp_1)' \
			$(FILELIST_OUT)/yosys.log | awk '{ printf " %s %s", $$1, $$2 }')"; \
	else \
		echo "filelist: Yosys failed, see $(FILELIST_OUT)/yosys.log"; status=1; fi; \
	grep -E '(error|warning): ' $(FILELIST_OUT)/yosys.log | head -20; \
	\
	if [ $$status -ne 0 ]; then echo "filelist: FAIL"; else echo "filelist: $(FILELIST) passed"; fi; \
	exit $$status

# Integration tables from the final layout
INTEGRATION_ODB ?= build/flow/results/ihp-sg13g2/fde/base/6_final.odb

integration-tables:
	@mkdir -p $(INTEGRATION_OUT)
	set -o pipefail; TABLES_ODB=$(INTEGRATION_ODB) TABLES_OUT=$(INTEGRATION_OUT) \
		openroad -no_init -no_splash -threads 4 -exit scripts/integration_tables.tcl 2>&1 \
		| tee $(INTEGRATION_OUT)/tables.log
