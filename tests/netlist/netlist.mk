# Cascade fault recovery on the synthesized netlist

FAULT_NETLIST ?= build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v
FAULT_BREAK ?=

.PHONY: netlist-fault

netlist-fault:
	$(PYTHON) tests/netlist/netlist_fault.py --netlist $(FAULT_NETLIST) --out build/netlist-fault \
		$(if $(FAULT_BREAK),--break $(FAULT_BREAK))
