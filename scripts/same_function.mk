# Release 2.0 against the function of release 1.1

SAME_COMMIT := dc0e5e3
SAME_DIR := build/rtl-1.1
SAME_LAYOUT ?= build/flow/results/ihp-sg13g2/fde/base
SAME_STAGE ?= 6_final
SAME_OUT ?= build/signoff-same

.PHONY: same-function

# Copy 1.1's RTL and bench from their commit
$(SAME_DIR)/design.json: scripts/same_function.mk
	rm -rf $(SAME_DIR)
	mkdir -p $(SAME_DIR)
	git archive $(SAME_COMMIT) design.json rtl tb tests/cases | tar -x -C $(SAME_DIR)
	python3 -c 'import json; \
		design = json.load(open("$(SAME_DIR)/design.json")); \
		prefix = "$(SAME_DIR)/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
		json.dump(design, open("$(SAME_DIR)/design.json.new", "w"), indent=2)'
	mv $(SAME_DIR)/design.json.new $@

# Prove 2.0's netlist against 1.1's RTL
same-function: $(SAME_DIR)/design.json
	@test -f $(SAME_LAYOUT)/$(SAME_STAGE).odb || { echo "same-function: no database $(SAME_LAYOUT)/$(SAME_STAGE).odb"; exit 1; }
	$(SIGNOFF) run signoff/fde-same.toml --only rtl --out $(SAME_OUT) -D layout=$(SAME_LAYOUT) -D stage=$(SAME_STAGE)
